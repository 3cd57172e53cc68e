TOP := badalona_acq
BUILD := build/flow
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_CONFIG := signoff/$(TOP).toml

# The RTL list is the one that design.json gives the sign-off, else every file in rtl/.
RTL_FILES ?= $(or $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
MODES := func shift capture
CORE_PERIOD := 9.765625

include tools/tools.mk

define newline


endef

.PHONY: all synth floorplan scan pdn place cts route gds clock-tree clock-tree-routed \
  clock-tree-signoff clock-tree-fails picture-routed signoff ci-flow check-flow equiv early check-floorplan \
  check-floorplan-fails picture signoff-ci test clean versions

.DEFAULT_GOAL := all
all: place

# STAGE KEYS
# Each stage is redone when the content of its inputs changes, whatever their dates say.
# A stage key hashes the previous key, the stage's files and its settings.
key = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_FILES) tools/tools.mk
SYNTH_KEY := $(call key,$(THREADS) $(CORE_PERIOD) $(RTL_FILES),$(RTL_FILES) tools/synth.tcl)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(FLOW_COMMON) flow/floorplan.tcl)
SCAN_KEY := $(call key,$(FLOORPLAN_KEY),$(FLOW_COMMON) flow/scan.tcl)
PDN_KEY := $(call key,$(SCAN_KEY),$(FLOW_COMMON) flow/pdn.tcl)
PLACE_KEY := $(call key,$(PDN_KEY),$(FLOW_COMMON) flow/place.tcl flow/stitch.tcl)
CTS_KEY := $(call key,$(PLACE_KEY),$(FLOW_COMMON) flow/scenes.tcl flow/cts.tcl tools/layout_hooks.tcl)
ROUTE_KEY := $(call key,$(CTS_KEY),$(FLOW_COMMON) flow/scenes.tcl flow/route.tcl)
GDS_KEY := $(call key,$(ROUTE_KEY),flow/gds.py flow/fill.py flow/metal_fill.py)
stamp = $(BUILD)/stamps/$(1).$(2).sha

# SYNTHESIS
synth: $(call stamp,synth,$(SYNTH_KEY))
$(call stamp,synth,$(SYNTH_KEY)):
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth $(BUILD)/stamps
	$(call synthesize,$(BUILD)/synth,$(CORE_PERIOD),$(RTL_FILES))
	rm -f $(BUILD)/stamps/synth.*.sha && echo $(SYNTH_KEY) > $@

# LAYOUT
floorplan: $(call stamp,floorplan,$(FLOORPLAN_KEY))
$(call stamp,floorplan,$(FLOORPLAN_KEY)): $(call stamp,synth,$(SYNTH_KEY))
	mkdir -p $(BUILD)/reports
	$(call layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)
	rm -f $(BUILD)/stamps/floorplan.*.sha && echo $(FLOORPLAN_KEY) > $@

scan: $(call stamp,scan,$(SCAN_KEY))
$(call stamp,scan,$(SCAN_KEY)): $(call stamp,floorplan,$(FLOORPLAN_KEY))
	$(call layout,flow/scan.tcl,$(BUILD)/scan.log)
	rm -f $(BUILD)/stamps/scan.*.sha && echo $(SCAN_KEY) > $@

pdn: $(call stamp,pdn,$(PDN_KEY))
$(call stamp,pdn,$(PDN_KEY)): $(call stamp,scan,$(SCAN_KEY))
	$(call layout,flow/pdn.tcl,$(BUILD)/pdn.log)
	rm -f $(BUILD)/stamps/pdn.*.sha && echo $(PDN_KEY) > $@

place: $(call stamp,place,$(PLACE_KEY))
$(call stamp,place,$(PLACE_KEY)): $(call stamp,pdn,$(PDN_KEY))
	$(call layout,flow/place.tcl,$(BUILD)/place.log)
	rm -f $(BUILD)/stamps/place.*.sha && echo $(PLACE_KEY) > $@

cts: $(call stamp,cts,$(CTS_KEY))
$(call stamp,cts,$(CTS_KEY)): $(call stamp,place,$(PLACE_KEY))
	$(call layout,flow/cts.tcl,$(BUILD)/cts.log)
	rm -f $(BUILD)/stamps/cts.*.sha && echo $(CTS_KEY) > $@

route: $(call stamp,route,$(ROUTE_KEY))
$(call stamp,route,$(ROUTE_KEY)): $(call stamp,cts,$(CTS_KEY))
	$(call layout,flow/route.tcl,$(BUILD)/route.log)
	rm -f $(BUILD)/stamps/route.*.sha && echo $(ROUTE_KEY) > $@

# GDS
# The kit's scripts draw the seal ring and the metal fill. Our own draw the Activ and GatPoly
# fill, and the Metal2 to Metal5 fill over the core, where the kit's leaves it thin. The stream
# takes the kit's cells, pads, bond pads and SRAMs by name, and the seal ring and all fill as
# shapes of the top cell.
KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
GDS_LEFS = $(foreach lef,sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist,$(PLATFORM_DIR)/lef/$(lef).lef)
GDS_CELLS = $(foreach gds,sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist,$(PLATFORM_DIR)/gds/$(gds).gds)
die_side = $(shell awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(BUILD)/7_route.def)
GDS_WORK = $(abspath $(BUILD))/gds

gds: $(call stamp,gds,$(GDS_KEY))
$(call stamp,gds,$(GDS_KEY)): $(call stamp,route,$(ROUTE_KEY))
	rm -rf $(GDS_WORK) $(BUILD)/8_final.gds && mkdir -p $(GDS_WORK)
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$(die_side) -rd height=$(die_side) \
	  -rd output=$(GDS_WORK)/seal_ring.gds > $(GDS_WORK)/seal_ring.log 2>&1
	klayout -zz -r flow/fill.py -rd def_file=$(BUILD)/7_route.def -rd seal_file=$(GDS_WORK)/seal_ring.gds \
	  -rd out_file=$(GDS_WORK)/feol_fill.gds -rd lef_files="$(GDS_LEFS)" > $(GDS_WORK)/feol_fill.log 2>&1
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/7_route.def -rd out_file=$(GDS_WORK)/merged.gds -rd top=$(TOP) \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd extra_files="$(GDS_WORK)/seal_ring.gds $(GDS_WORK)/feol_fill.gds" > $(GDS_WORK)/merge.log 2>&1
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(GDS_WORK)/metal_fill.gds \
	  -rd no_activ $(GDS_WORK)/merged.gds > $(GDS_WORK)/metal_fill.log 2>&1
	klayout -zz -r flow/gds.py -rd in_file=$(GDS_WORK)/metal_fill.gds -rd out_file=$(GDS_WORK)/flat.gds \
	  -rd flatten='.*_FILL_CELL' > $(GDS_WORK)/flatten.log 2>&1
	klayout -zz -r flow/metal_fill.py -rd in_file=$(GDS_WORK)/flat.gds -rd out_file=$(BUILD)/8_final.gds \
	  > $(GDS_WORK)/metal_top_up.log 2>&1
	rm -f $(BUILD)/stamps/gds.*.sha && echo $(GDS_KEY) > $@

# CHECKS
# The flow's own checks read the placed database again: names that match nothing,
# unconstrained endpoints, macro legality and supplies.
check-flow: place
	$(foreach mode,$(MODES),FLOW_MODE=$(mode) $(call layout,flow/checks.tcl,$(BUILD)/checks_$(mode).log)$(newline))
	python3 scripts/check_floorplan.py $(foreach mode,$(MODES),--flow-report $(BUILD)/reports/flow_checks_$(mode).rpt)

ci-flow: check-flow check-floorplan

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD)/5_place.def --floorplan-def $(BUILD)/2_floorplan.def \
	  --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

# The check must fail, for the right reason, on a cell placed inside a macro halo.
check-floorplan-fails:
	mkdir -p $(BUILD)/reports
	python3 scripts/check_floorplan.py --def tests/cases/macro_in_halo.def --settings flow/settings.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef --only macros > $(BUILD)/reports/macro_in_halo.txt; test $$? -eq 1
	grep -q "cells inside macro halos" $(BUILD)/reports/macro_in_halo.txt

# The core clock tree against its insertion and skew limits in every mode, after the tree and
# on the routed wires. It must fail on the placed design, whose clocks have no tree yet.
clock_tree_check = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_TREE_DB=$(1) CLOCK_TREE_PARASITICS=$(2) \
  CLOCK_TREE_REPORT=$(3) $(call timing_script,scripts/clock_tree.tcl,$(4))

clock-tree: cts
	$(call clock_tree_check,$(BUILD)/6_cts.odb,placement,$(BUILD)/reports/clock_tree_cts.rpt,\
	  $(BUILD)/clock_tree_cts.log) \
	  || { cat $(BUILD)/reports/clock_tree_cts.rpt; false; }
	cat $(BUILD)/reports/clock_tree_cts.rpt

clock-tree-routed: route
	$(call clock_tree_check,$(BUILD)/7_route.odb,extracted,$(BUILD)/reports/clock_tree_route.rpt,$(BUILD)/clock_tree_route.log) \
	  || { cat $(BUILD)/reports/clock_tree_route.rpt; false; }
	cat $(BUILD)/reports/clock_tree_route.rpt

# Once more on the slow parasitics of the last whole sign-off run.
SIGNOFF_SPEF = $(abspath build/signoff/full/parasitics/slow_1p08V_125C.spef)
clock-tree-signoff: route
	$(call clock_tree_check,$(BUILD)/7_route.odb,$(SIGNOFF_SPEF),$(BUILD)/reports/clock_tree_signoff.rpt,$(BUILD)/clock_tree_signoff.log) \
	  || { cat $(BUILD)/reports/clock_tree_signoff.rpt; false; }
	cat $(BUILD)/reports/clock_tree_signoff.rpt

clock-tree-fails: place
	$(call clock_tree_check,$(BUILD)/5_place.odb,placement,$(BUILD)/reports/clock_tree_untreed.rpt,$(BUILD)/clock_tree_untreed.log); \
	  test $$? -eq 1
	grep -q "CLOCK-TREE FAIL: func: insertion" $(BUILD)/reports/clock_tree_untreed.rpt

equiv: place
	$(call equivalence,$(BUILD)/5_place.v)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def --out build/signoff/early -j $(THREADS)

# The whole sign-off of the routed design and its GDS, with the project's own checks beside it.
signoff: gds
	$(MAKE) clock-tree-routed gating-share
	$(MAKE) scan-shift PLACED_NETLIST=$(BUILD)/7_route.v
	$(MAKE) reset-x SYNTH_NETLIST=$(BUILD)/7_route.v
	$(MAKE) power-ratio sram-idle ir-scaled hold-area
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(THREADS)

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)

# What CI runs, in this order.
test:
	$(MAKE) signoff-ci
	$(MAKE) ci-flow equiv early check-floorplan-fails gating-share bench-assert

# PICTURES
# Drawn by OpenROAD's viewer, then cut to 64 colours to keep them small.
picture: place
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/5_place.def \
	  PLACED_PNG=$(BUILD)/placed.png CONGESTION_PNG=$(BUILD)/congestion.png \
	  openroad -gui flow/picture.tcl > $(BUILD)/picture.log 2>&1
	magick $(BUILD)/placed.png -colors 64 doc/images/placed.png
	magick $(BUILD)/congestion.png -colors 64 doc/images/congestion.png

picture-routed: route
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/7_route.def ROUTED_PNG=$(BUILD)/routed.png \
	  openroad -gui flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1
	magick $(BUILD)/routed.png -colors 64 doc/images/routed.png

clean:
	rm -rf $(BUILD) build/signoff/ci build/signoff/early

# Checks of the gating share, reset and scan shift.
include tests/checks.mk
include tests/bench.mk
include tests/power.mk
