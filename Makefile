TOP := badalona_acq
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# GRADE
# LANES=16 builds the 16-lane grade in a folder of its own, from its own design description.
# With FFT_BANKED=1 it builds release 2.3, whose FFT has banked delay lines and whose flip point
# the host sets, in folders named lanes16_flip. Its sources are patched copies (tests/flip.mk).
LANES ?= 8
FFT_BANKED ?= 0
GRADE_16 := lanes16$(if $(filter 1,$(FFT_BANKED)),_flip)
BUILD_16 := build/$(GRADE_16)
GRADE_SETTINGS := $(if $(filter 1,$(FFT_BANKED)),--settings flow/settings_lanes16_lp.tcl)
# The banked grade's own flow settings, which placement reads after flow/settings.tcl.
ifeq ($(LANES)$(FFT_BANKED),161)
FLOW_GRADE_SETTINGS := flow/settings_lanes16_lp.tcl
export FLOW_GRADE_SETTINGS
endif
ifeq ($(LANES)$(FFT_BANKED),81)
$(error FFT_BANKED=1 needs LANES=16)
endif
ifeq ($(LANES),8)
BUILD := build/flow
SIGNOFF_DIR := build/signoff
DESIGN := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
SYNTH_DEFINES :=
CHECKS_BUILD := build/checks
SCAN_ENABLE_GATES := 116
SCAN_ENABLE_TIGHT_SETTLE := 8.5
SCAN_ENABLE_TIGHT_HOLD := 1.0
BENCH_COPIES := mend-src
LATE_FALL_INSERTION := 3.718
LATE_FALL_SKEW := 0.870
LATE_FALL_EARLY := u_core.u_fft.u_stage3.line_im[10][13]$$_DFF_P_/CLK
LATE_FALL_MODES := func shift capture
LATE_FALL_PIN := scan_lockup_5_6/GATE_N
EDGE_LIMIT_INSERTION := 3.1
SCAN_ENABLE_CUT_BARE :=
else ifeq ($(LANES),16)
BUILD := $(BUILD_16)
SIGNOFF_DIR := build/signoff/$(GRADE_16)
DESIGN := design_$(GRADE_16).json
SIGNOFF_CONFIG := signoff/$(TOP)_$(GRADE_16).toml
SYNTH_DEFINES := ACQ_LANES=16$(if $(filter 1,$(FFT_BANKED)), ACQ_FFT_BANKED=1)
CHECKS_BUILD := $(BUILD_16)/checks
POWER_BUILD := $(BUILD_16)/power
POWER_LANES := 16
HANDOFF_DIR := build/handoff_$(GRADE_16)
HANDOFF_PROBE := build/handoff_probe_$(GRADE_16)
SIGNOFF_PARASITICS := build/signoff/$(GRADE_16)/full/parasitics
# Release 2.0's scan_en tree needs its own tester rule. The banked grade's balanced tree meets the
# 8-lane grade's.
SCAN_ENABLE_SETTLE := $(if $(filter 1,$(FFT_BANKED)),10.0,11.0)
# The banked delay lines bring 20 more clock gates. Their balanced scan_en tree needs far less
# than the 8-lane grade's tree, so the failing case's tighter rule is set just under its own
# needs. The late-fall figures and the tighter rule were taken on the banked grade alone, so those
# cases fail at release 2.0 until it has its own.
SCAN_ENABLE_GATES := $(if $(filter 1,$(FFT_BANKED)),138,116)
SCAN_ENABLE_TIGHT_SETTLE := $(if $(filter 1,$(FFT_BANKED)),2.5)
SCAN_ENABLE_TIGHT_HOLD := $(if $(filter 1,$(FFT_BANKED)),1.0)
LATE_FALL_INSERTION := $(if $(filter 1,$(FFT_BANKED)),3.718)
LATE_FALL_SKEW := $(if $(filter 1,$(FFT_BANKED)),0.677)
LATE_FALL_EARLY := $(if $(filter 1,$(FFT_BANKED)),u_core.u_capture.din[56]$$_DFFE_PN0P_/CLK)
LATE_FALL_MODES := $(if $(filter 1,$(FFT_BANKED)),func) shift capture
LATE_FALL_PIN := scan_lockup_2_4/GATE_N
EDGE_LIMIT_INSERTION := 3.3
# The cut disconnects an SCE pin that the SPEF lists on its net, so that net goes unannotated.
SCAN_ENABLE_CUT_BARE := $(if $(filter 1,$(FFT_BANKED)),scan_enable_tree_0_0/X)
# The banked grade's ID names version 2, which the power bench checks.
POWER_VERSION := $(if $(filter 1,$(FFT_BANKED)),2,1)
BENCH_COPIES := $(if $(filter 1,$(FFT_BANKED)),flip-src)
else
$(error LANES is 8 or 16, not $(LANES))
endif

# The RTL list is the one that the design description gives the sign-off, else every file in rtl/.
RTL_FILES ?= $(or $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))" 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
MODES := func shift capture
CORE_PERIOD := 9.765625

include tools/tools.mk

# STAGE KEYS
# Each stage is redone when the content of its inputs changes, whatever their dates say.
# A stage key hashes the previous key, the stage's files and its settings.
key = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)

# The banked grade's patched copies of the sources.
include tests/flip.mk

define newline


endef

.PHONY: all synth floorplan scan pdn place cts route global-route eco gds clock-tree clock-tree-routed \
  clock-tree-signoff clock-skew-steps clock-tree-fails clock-tree-edge-fails clock-tree-fall-fails scan-enable-arrival \
  scan-enable-arrival-fails scan-enable-rule-grades released-1-2 released-2-0 released-2-1 released-fails picture-routed picture-rings picture-fft-density signoff signoff-side-8 signoff-side-16 signoff-side-2-1 signoff-side-2-2 signoff-8 \
  signoff-lanes16 checks-lanes16 checks-lanes16-lp signoff-runs-lanes16 ci-flow check-flow equiv early check-floorplan \
  check-floorplan-fails antenna-strict antenna-strict-fails tm2-wide-space tm2-wide-space-fails hold-correlation picture picture-congestion picture-congestion-fails signoff-ci model-test test \
  test-grade-8 test-grade-16 clean versions

.DEFAULT_GOAL := all
all: place

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_FILES) tools/tools.mk $(FLOW_GRADE_SETTINGS)
# The banked grade's copies are keyed on rtl/ and the patch, since they may not exist yet.
ifeq ($(LANES)$(FFT_BANKED),161)
SYNTH_SOURCES := $(sort $(wildcard rtl/*.sv)) eco/flip_rtl.patch
SYNTH_COPIES := $(FLIP_SRC_STAMP)
else
SYNTH_SOURCES := $(RTL_FILES)
SYNTH_COPIES :=
endif
SYNTH_KEY := $(call key,$(strip $(THREADS) $(CORE_PERIOD) $(RTL_FILES) $(SYNTH_DEFINES)),$(SYNTH_SOURCES) tools/synth.tcl)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(FLOW_COMMON) flow/floorplan.tcl)
SCAN_KEY := $(call key,$(FLOORPLAN_KEY),$(FLOW_COMMON) flow/scan.tcl)
PDN_KEY := $(call key,$(SCAN_KEY),$(FLOW_COMMON) flow/pdn.tcl)
PLACE_KEY := $(call key,$(PDN_KEY),$(FLOW_COMMON) flow/place.tcl flow/stitch.tcl flow/scan_enable_tree.tcl)
CTS_KEY := $(call key,$(PLACE_KEY),$(FLOW_COMMON) flow/scenes.tcl flow/cts.tcl tools/layout_hooks.tcl)
ROUTE_KEY := $(call key,$(CTS_KEY),$(FLOW_COMMON) flow/scenes.tcl flow/route.tcl)
GLOBAL_ROUTE_KEY := $(call key,$(CTS_KEY) global_route,$(FLOW_COMMON) flow/scenes.tcl flow/route.tcl)
ECO_KEY := $(call key,$(ROUTE_KEY),$(FLOW_COMMON) flow/scenes.tcl flow/corners.tcl flow/extract.tcl flow/eco.tcl \
  flow/eco_report.tcl)
GDS_KEY := $(call key,$(ECO_KEY),flow/gds.py flow/fill.py flow/metal_fill.py)
stamp = $(BUILD)/stamps/$(1).$(2).sha

# SYNTHESIS
synth: $(call stamp,synth,$(SYNTH_KEY))
$(call stamp,synth,$(SYNTH_KEY)): | $(SYNTH_COPIES)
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

# Global routing and its repair alone, for trial layouts. The routing stage does not start from it.
global-route: $(call stamp,global_route,$(GLOBAL_ROUTE_KEY))
$(call stamp,global_route,$(GLOBAL_ROUTE_KEY)): $(call stamp,cts,$(CTS_KEY))
	FLOW_STOP=global_route $(call layout,flow/route.tcl,$(BUILD)/global_route.log)
	rm -f $(BUILD)/stamps/global_route.*.sha && echo $(GLOBAL_ROUTE_KEY) > $@

# ECO
# The last setup and hold ends are repaired on the routed wires, timed on the parasitics that the
# sign-off's own extraction gives, read at each corner. The router's extraction is not used here,
# since it reads each bond pad net about 1.8 pF heavier than the sign-off's does.
FINAL := $(BUILD)/8_eco
extract = PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -exit -no_init flow/extract.tcl > $(3) 2>&1

eco: $(call stamp,eco,$(ECO_KEY))
$(call stamp,eco,$(ECO_KEY)): $(call stamp,route,$(ROUTE_KEY))
	rm -rf $(BUILD)/eco && mkdir -p $(BUILD)/eco
	$(call extract,$(BUILD)/7_route.def,$(BUILD)/eco/route.spef,$(BUILD)/eco/extract_route.log)
	$(call layout,flow/eco.tcl,$(BUILD)/eco.log)
	$(call extract,$(FINAL).def,$(BUILD)/eco/eco.spef,$(BUILD)/eco/extract_eco.log)
	$(call layout,flow/eco_report.tcl,$(BUILD)/eco_report.log)
	cat $(BUILD)/reports/eco_before.rpt $(BUILD)/reports/eco_after.rpt
	rm -f $(BUILD)/stamps/eco.*.sha && echo $(ECO_KEY) > $@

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
die_side = $(shell awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(1))
GDS_WORK = $(abspath $(BUILD))/gds

# $(call gds_stream,DEF,WORK_DIR,GDS)
# The kit's cell library writes its code to a fixed file name under TMPDIR when it loads, so each
# stream gives the kit's scripts its own folder, and streams can run side by side.
define gds_stream
rm -rf $(2) $(3) && mkdir -p $(2)
$(KLAYOUT_ENV) TMPDIR=$(2) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$(call die_side,$(1)) \
  -rd height=$(call die_side,$(1)) -rd output=$(2)/seal_ring.gds > $(2)/seal_ring.log 2>&1
klayout -zz -r flow/fill.py -rd def_file=$(1) -rd seal_file=$(2)/seal_ring.gds \
  -rd out_file=$(2)/feol_fill.gds -rd lef_files="$(GDS_LEFS)" > $(2)/feol_fill.log 2>&1
klayout -zz -r flow/gds.py -rd def_file=$(1) -rd out_file=$(2)/merged.gds -rd top=$(TOP) \
  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
  -rd extra_files="$(2)/seal_ring.gds $(2)/feol_fill.gds" > $(2)/merge.log 2>&1
$(KLAYOUT_ENV) TMPDIR=$(2) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(2)/metal_fill.gds \
  -rd no_activ $(2)/merged.gds > $(2)/metal_fill.log 2>&1
klayout -zz -r flow/gds.py -rd in_file=$(2)/metal_fill.gds -rd out_file=$(2)/flat.gds \
  -rd flatten='.*_FILL_CELL' > $(2)/flatten.log 2>&1
klayout -zz -r flow/metal_fill.py -rd in_file=$(2)/flat.gds -rd out_file=$(3) $(if $(filter 16,$(LANES)),-rd lanes=16) \
  > $(2)/metal_top_up.log 2>&1
endef

gds: $(call stamp,gds,$(GDS_KEY))
$(call stamp,gds,$(GDS_KEY)): $(call stamp,eco,$(ECO_KEY))
	$(call gds_stream,$(FINAL).def,$(GDS_WORK),$(BUILD)/8_final.gds)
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
	  --settings flow/settings.tcl $(GRADE_SETTINGS) --lef-dir $(PLATFORM_DIR)/lef --lanes $(LANES)

# The check must fail, for the right reason, on a cell placed inside a macro halo.
check-floorplan-fails:
	mkdir -p $(BUILD)/reports
	python3 scripts/check_floorplan.py --def tests/cases/macro_in_halo.def --settings flow/settings.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef --only macros > $(BUILD)/reports/macro_in_halo.txt; test $$? -eq 1
	grep -q "cells inside macro halos" $(BUILD)/reports/macro_in_halo.txt

# The core clock tree in every mode, after the tree and on the routed wires: insertion, the skew
# of each edge, the distortion between them and the pulse widths at the sinks. It must fail on
# the placed design, whose clocks have no tree yet. CLOCK_TREE_OUT moves reports and logs.
CLOCK_TREE_OUT ?= $(BUILD)
clock_tree_check = mkdir -p $(dir $(3)) $(dir $(4)) && PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_TREE_DB=$(strip $(1)) \
  CLOCK_TREE_PARASITICS=$(strip $(2)) CLOCK_TREE_REPORT=$(strip $(3)) CLOCK_TREE_CORNER=$(or $(strip $(5)),slow) \
  $(call timing_script,scripts/clock_tree.tcl,$(4))

clock-tree: cts
	$(call clock_tree_check,$(BUILD)/6_cts.odb,placement,$(CLOCK_TREE_OUT)/reports/clock_tree_cts.rpt,\
	  $(CLOCK_TREE_OUT)/clock_tree_cts.log) \
	  || { cat $(CLOCK_TREE_OUT)/reports/clock_tree_cts.rpt; false; }
	cat $(CLOCK_TREE_OUT)/reports/clock_tree_cts.rpt

clock-tree-routed: eco
	$(call clock_tree_check,$(FINAL).odb,extracted,$(CLOCK_TREE_OUT)/reports/clock_tree_route.rpt,\
	  $(CLOCK_TREE_OUT)/clock_tree_route.log) \
	  || { cat $(CLOCK_TREE_OUT)/reports/clock_tree_route.rpt; false; }
	cat $(CLOCK_TREE_OUT)/reports/clock_tree_route.rpt

# Once more on the parasitics of the last whole sign-off run of release 1.1, a session for each
# corner, and both in one report. The limits hold at the slow corner and the pulse widths at both.
SIGNOFF_PARASITICS ?= build/signoff/straps/parasitics
SIGNOFF_SPEF = $(abspath $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef)
SIGNOFF_FAST_SPEF = $(abspath $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef)
CLOCK_SIGNOFF = $(CLOCK_TREE_OUT)/reports/clock_tree_signoff
clock-tree-signoff: pad-straps
	test -s $(SIGNOFF_SPEF)
	test -s $(SIGNOFF_FAST_SPEF)
	$(call clock_tree_check,$(STRAPS_DB).odb,$(SIGNOFF_SPEF),$(CLOCK_SIGNOFF)_slow.rpt,\
	  $(CLOCK_TREE_OUT)/clock_tree_signoff_slow.log,slow); slow=$$?; \
	$(call clock_tree_check,$(STRAPS_DB).odb,$(SIGNOFF_FAST_SPEF),$(CLOCK_SIGNOFF)_fast.rpt,\
	  $(CLOCK_TREE_OUT)/clock_tree_signoff_fast.log,fast); fast=$$?; \
	cat $(CLOCK_SIGNOFF)_slow.rpt $(CLOCK_SIGNOFF)_fast.rpt > $(CLOCK_SIGNOFF).rpt; cat $(CLOCK_SIGNOFF).rpt; \
	test $$slow -eq 0 && test $$fast -eq 0

# The skew of the same parasitics under the sign-off's measure and under ours, one change a row.
CLOCK_SKEW_DIR = $(CHECKS_BUILD)/clock_skew
clock_arrivals = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_MODE=$(1) CLOCK_DEF=$(STRAPS_DB).def CLOCK_SPEF=$(SIGNOFF_SPEF) \
  CLOCK_OUT=$(CLOCK_SKEW_DIR)/$(1).tsv openroad -exit -no_init scripts/clock_arrivals.tcl > $(CLOCK_SKEW_DIR)/$(1).log 2>&1 \
  || { tail -5 $(CLOCK_SKEW_DIR)/$(1).log; false; }
clock-skew-steps: pad-straps
	test -s $(SIGNOFF_SPEF)
	rm -rf $(CLOCK_SKEW_DIR) && mkdir -p $(CLOCK_SKEW_DIR)
	$(foreach mode,$(MODES),$(call clock_arrivals,$(mode))$(newline))
	python3 scripts/clock_skew_steps.py $(CLOCK_SKEW_DIR) > $(CLOCK_SKEW_DIR)/steps.txt; status=$$?; \
	  cat $(CLOCK_SKEW_DIR)/steps.txt; exit $$status

clock-tree-fails: place
	$(call clock_tree_check,$(BUILD)/5_place.odb,placement,$(CLOCK_TREE_OUT)/reports/clock_tree_untreed.rpt,\
	  $(CLOCK_TREE_OUT)/clock_tree_untreed.log); test $$? -eq 1
	grep -q "CLOCK-TREE FAIL: func: insertion" $(CLOCK_TREE_OUT)/reports/clock_tree_untreed.rpt

# The check must fail on the falling edge alone when one lockup latch's clock falls late. A copy
# of the strapped layout puts two slow NOR and inverter stages in front of the latch, and a copy
# of the sign-off's slow SPEF ends the latch's clock wire on the first of them. The latch is a
# core_clk sink in the modes of LATE_FALL_MODES. Its figures are the grade's.
LATE_FALL = $(CLOCK_TREE_OUT)/late_fall
LATE_FALL_EDGE = skew $(LATE_FALL_SKEW) ns over 0.6 ns, falling edge, $(LATE_FALL_EARLY) to $(LATE_FALL_PIN)
LATE_FALL_LATE = insertion $(LATE_FALL_INSERTION) ns over 3.50 ns, falling edge, at $(LATE_FALL_PIN)
LATE_FALL_FAILS = $(foreach mode,$(LATE_FALL_MODES),'CLOCK-TREE FAIL: $(mode): $(LATE_FALL_LATE)' \
  'CLOCK-TREE FAIL: $(mode): $(LATE_FALL_EDGE)')
clock-tree-edge-fails: pad-straps
	test -s $(SIGNOFF_SPEF)
	mkdir -p $(LATE_FALL)
	LATE_FALL_INPUT=$(STRAPS_DB).odb LATE_FALL_OUTPUT=$(LATE_FALL)/late_fall.odb LATE_FALL_PIN=$(LATE_FALL_PIN) \
	  $(call timing_script,scripts/clock_late_fall.tcl,$(LATE_FALL)/late_fall.log)
	python3 scripts/clock_spef_pin.py $(SIGNOFF_SPEF) --pin $(LATE_FALL_PIN) --to late_fall_nor_1/A \
	  --cell sg13g2_nor2_1 -o $(LATE_FALL)/late_fall.spef
	$(call clock_tree_check,$(LATE_FALL)/late_fall.odb,$(abspath $(LATE_FALL))/late_fall.spef,\
	  $(LATE_FALL)/clock_tree.rpt,$(LATE_FALL)/clock_tree.log); test $$? -eq 1
	grep '^CLOCK-TREE FAIL' $(LATE_FALL)/clock_tree.rpt > $(LATE_FALL)/fails.txt
	printf '%s\n' $(LATE_FALL_FAILS) | diff - $(LATE_FALL)/fails.txt

# Under a limit between the grade's two edges' insertions, the check must fail on the falling
# edge alone.
EDGE_LIMIT = $(CLOCK_TREE_OUT)/edge_limit
clock-tree-fall-fails: pad-straps
	test -s $(SIGNOFF_SPEF)
	export CLOCK_TREE_INSERTION_LIMIT=$(EDGE_LIMIT_INSERTION); $(call clock_tree_check,$(STRAPS_DB).odb,$(SIGNOFF_SPEF),$(EDGE_LIMIT)/clock_tree.rpt,\
	  $(EDGE_LIMIT)/clock_tree.log); test $$? -eq 1
	grep '^CLOCK-TREE FAIL: .*: insertion [0-9.]* ns over $(EDGE_LIMIT_INSERTION)0 ns, falling edge' $(EDGE_LIMIT)/clock_tree.rpt
	! grep '^CLOCK-TREE FAIL: .*rising edge' $(EDGE_LIMIT)/clock_tree.rpt

# SCAN ENABLE
# Every mode holds scan_en by case analysis, so the sign-off never times its tree. The check
# times it on the release layout as a tester input on core_clk, at each corner in a session of
# its own, and holds the window around the edge to the rule of doc/integration.rst.
SCAN_ENABLE_DIR = $(CHECKS_BUILD)/scan_enable
SCAN_ENABLE_SETTLE ?= 10.0
SCAN_ENABLE_HOLD = 2.5
scan_enable_check = PLATFORM_DIR=$(PLATFORM_DIR) SCAN_ENABLE_DB=$(1) SCAN_ENABLE_PARASITICS=$(2) \
  SCAN_ENABLE_CORNER=$(3) SCAN_ENABLE_REPORT=$(4)/$(3).rpt SCAN_ENABLE_FUNC_PERIOD=$(CORE_PERIOD) \
  $(call timing_script,scripts/scan_enable_arrival.tcl,$(4)/$(3).log)
scan_enable_rule = python3 scripts/scan_enable_rule.py $(1)/slow.rpt $(1)/fast.rpt --settle $(SCAN_ENABLE_SETTLE) \
  --hold $(SCAN_ENABLE_HOLD) -o $(1)/report.txt
scan-enable-arrival:
	test -s $(STRAPS_DB).odb
	test -s $(SIGNOFF_SPEF)
	test -s $(SIGNOFF_FAST_SPEF)
	rm -rf $(SCAN_ENABLE_DIR) && mkdir -p $(SCAN_ENABLE_DIR)
	$(call scan_enable_check,$(STRAPS_DB).odb,$(SIGNOFF_SPEF),slow,$(SCAN_ENABLE_DIR)); slow=$$?; \
	$(call scan_enable_check,$(STRAPS_DB).odb,$(SIGNOFF_FAST_SPEF),fast,$(SCAN_ENABLE_DIR)); fast=$$?; \
	grep -h '^SCAN-ENABLE ERROR' $(SCAN_ENABLE_DIR)/slow.log $(SCAN_ENABLE_DIR)/fast.log; \
	$(call scan_enable_rule,$(SCAN_ENABLE_DIR)) && test $$slow -eq 0 && test $$fast -eq 0

# The check must fail on a copy of the release layout in which the FFT's root clock gate has
# lost its test enable, on corner reports with a section or a line spoiled, and against a
# tighter rule.
SCAN_ENABLE_CUT = $(SCAN_ENABLE_DIR)_cut
SCAN_ENABLE_CUT_PIN = u_core.u_clocks.u_gate_fft.u_cell/SCE
SCAN_ENABLE_CUT_REACHED = $(shell expr $(SCAN_ENABLE_GATES) - 1)
SCAN_ENABLE_CUT_FAILS = $(if $(SCAN_ENABLE_CUT_BARE),'SCAN-ENABLE FAIL: $(SCAN_ENABLE_CUT_BARE) drives the scan_en tree without parasitics (slow)') \
  'SCAN-ENABLE FAIL: clock gates: 1 of $(SCAN_ENABLE_GATES) SCE pins unreached, first $(SCAN_ENABLE_CUT_PIN) (slow)' \
  'SCAN-ENABLE FAIL: clock gates at the slow corner: $(SCAN_ENABLE_CUT_REACHED) of $(SCAN_ENABLE_GATES) SCE pins reached on $(SCAN_ENABLE_GATES) cells' \
  $(if $(SCAN_ENABLE_CUT_BARE),'SCAN-ENABLE FAIL: $(SCAN_ENABLE_CUT_BARE) drives the scan_en tree without parasitics (fast)') \
  'SCAN-ENABLE FAIL: clock gates: 1 of $(SCAN_ENABLE_GATES) SCE pins unreached, first $(SCAN_ENABLE_CUT_PIN) (fast)' \
  'SCAN-ENABLE FAIL: clock gates at the fast corner: $(SCAN_ENABLE_CUT_REACHED) of $(SCAN_ENABLE_GATES) SCE pins reached on $(SCAN_ENABLE_GATES) cells'
scan-enable-arrival-fails:
	test -s $(STRAPS_DB).odb
	test -s $(SIGNOFF_SPEF)
	test -s $(SIGNOFF_FAST_SPEF)
	rm -rf $(SCAN_ENABLE_CUT) && mkdir -p $(SCAN_ENABLE_CUT)/spoiled
	SCAN_ENABLE_CUT_INPUT=$(STRAPS_DB).odb SCAN_ENABLE_CUT_OUTPUT=$(SCAN_ENABLE_CUT)/cut.odb \
	  SCAN_ENABLE_CUT_PIN=$(SCAN_ENABLE_CUT_PIN) $(call timing_script,scripts/scan_enable_cut.tcl,$(SCAN_ENABLE_CUT)/cut.log)
	$(call scan_enable_check,$(SCAN_ENABLE_CUT)/cut.odb,$(SIGNOFF_SPEF),slow,$(SCAN_ENABLE_CUT)); test $$? -eq 1
	$(call scan_enable_check,$(SCAN_ENABLE_CUT)/cut.odb,$(SIGNOFF_FAST_SPEF),fast,$(SCAN_ENABLE_CUT)); test $$? -eq 1
	$(call scan_enable_rule,$(SCAN_ENABLE_CUT)) > $(SCAN_ENABLE_CUT)/rule.txt; test $$? -eq 1
	grep '^SCAN-ENABLE FAIL' $(SCAN_ENABLE_CUT)/rule.txt > $(SCAN_ENABLE_CUT)/fails.txt
	printf '%s\n' $(SCAN_ENABLE_CUT_FAILS) | diff - $(SCAN_ENABLE_CUT)/fails.txt
	cp $(SCAN_ENABLE_CUT)/fast.rpt $(SCAN_ENABLE_CUT)/spoiled/fast.rpt
	sed '/^section: clock gates/,/^$$/d' $(SCAN_ENABLE_CUT)/slow.rpt > $(SCAN_ENABLE_CUT)/spoiled/slow.rpt
	$(call scan_enable_rule,$(SCAN_ENABLE_CUT)/spoiled) > $(SCAN_ENABLE_CUT)/spoiled/section.txt; test $$? -eq 2
	grep -x 'SCAN-ENABLE ERROR: .*/slow.rpt lacks section clock gates' $(SCAN_ENABLE_CUT)/spoiled/section.txt
	sed 's/^setup time: .*/setup time: none/' $(SCAN_ENABLE_CUT)/slow.rpt > $(SCAN_ENABLE_CUT)/spoiled/slow.rpt
	$(call scan_enable_rule,$(SCAN_ENABLE_CUT)/spoiled) > $(SCAN_ENABLE_CUT)/spoiled/line.txt; test $$? -eq 2
	grep -x "SCAN-ENABLE ERROR: .*/slow.rpt, line [0-9]* can't be parsed: setup time: none" $(SCAN_ENABLE_CUT)/spoiled/line.txt
	python3 scripts/scan_enable_rule.py $(SCAN_ENABLE_CUT)/slow.rpt $(SCAN_ENABLE_CUT)/fast.rpt --settle $(SCAN_ENABLE_TIGHT_SETTLE) --hold $(SCAN_ENABLE_TIGHT_HOLD) \
	  -o $(SCAN_ENABLE_CUT)/spoiled/tight.txt > $(SCAN_ENABLE_CUT)/spoiled/tight_rule.txt; test $$? -eq 1
	grep -x "SCAN-ENABLE FAIL: settle before the edge needs [0-9.]* ns at the slow corner, over the rule's $(SCAN_ENABLE_TIGHT_SETTLE) ns" \
	  $(SCAN_ENABLE_CUT)/spoiled/tight_rule.txt
	grep -x "SCAN-ENABLE FAIL: hold after the edge needs [0-9.]* ns at the slow corner, over the rule's $(SCAN_ENABLE_TIGHT_HOLD) ns" \
	  $(SCAN_ENABLE_CUT)/spoiled/tight_rule.txt

# The 16-lane grade against the 8-lane rule: its scan_en tree reaches 8,528 scan flops, not
# 8,152, and needs more than 10 ns before the edge at the slow corner, so its own rule is 11 ns.
# The target requires that miss, and no other, under the 8-lane rule.
SCAN_ENABLE_RULE_8 = $(SCAN_ENABLE_DIR)/rule_8_lanes
scan-enable-rule-grades:
	test -s $(SCAN_ENABLE_DIR)/slow.rpt
	test -s $(SCAN_ENABLE_DIR)/fast.rpt
	rm -rf $(SCAN_ENABLE_RULE_8) && mkdir -p $(SCAN_ENABLE_RULE_8)
	python3 scripts/scan_enable_rule.py $(SCAN_ENABLE_DIR)/slow.rpt $(SCAN_ENABLE_DIR)/fast.rpt --settle 10.0 --hold 2.5 \
	  -o $(SCAN_ENABLE_RULE_8)/report.txt > $(SCAN_ENABLE_RULE_8)/rule.txt; test $$? -eq 1
	grep '^settle before\|^hold after\|^SCAN-ENABLE' $(SCAN_ENABLE_RULE_8)/rule.txt
	grep -x "SCAN-ENABLE FAIL: settle before the edge needs [0-9.]* ns at the slow corner, over the rule's 10.0 ns" \
	  $(SCAN_ENABLE_RULE_8)/rule.txt
	test $$(grep -c '^SCAN-ENABLE FAIL' $(SCAN_ENABLE_RULE_8)/rule.txt) -eq 1

# The kit's antenna deck made stricter, so that a driver joined only by a higher metal no longer
# protects the layers below it. The I/O cells' LEF has no antenna data, so this is the only check
# of the nets into the pad cells. The deck is rewritten from the installed kit at run time, and
# reads the GDS of release 1.1.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR = $(CHECKS_BUILD)/antenna_strict
ANTENNA_GDS = $(STRAPS_GDS)
antenna-strict: gds pad-straps-gds
	rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	grep -q '"d" => diode, var =>' $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb --log $(ANTENNA_DIR)/antenna.log \
	  > $(ANTENNA_DIR)/antenna.txt; status=$$?; cat $(ANTENNA_DIR)/antenna.txt; exit $$status

# A gate on a large Metal1 plate must fail the same deck.
ANTENNA_BAD = build/checks/antenna_plate
antenna-strict-fails:
	rm -rf $(ANTENNA_BAD) && mkdir -p $(ANTENNA_BAD)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BAD)/strict.drc
	klayout -zz -r tests/cases/antenna_plate.py -rd out_file=$(ANTENNA_BAD)/plate.gds
	klayout -b -r $(ANTENNA_BAD)/strict.drc -rd input=$(abspath $(ANTENNA_BAD))/plate.gds -rd topcell=plate \
	  -rd report=$(abspath $(ANTENNA_BAD))/antenna.lyrdb > $(ANTENNA_BAD)/antenna.log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_BAD)/antenna.lyrdb --log $(ANTENNA_BAD)/antenna.log \
	  > $(ANTENNA_BAD)/antenna.txt; test $$? -eq 1
	grep "Ant.b_Metal1: 1" $(ANTENNA_BAD)/antenna.txt

# TopMetal2 space beside wide lines: 5 um beside a line wider than 5 um over a run of more than
# 50 um, the kit's recommended rule TM2.bR, which the sign-off's deck run does not count. Two decks
# read each GDS that a sign-off configuration of the grade reads: the kit's TopMetal2 table with its
# recommended rules in the kit's tiling mode, and our own deck, which measures the rule without the
# kit's shielding (scripts/tm2_wide_space.drc). Both must give no marker.
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
TM2_DIR = $(CHECKS_BUILD)/tm2_wide_space
TM2_GDS = $(STRAPS_GDS) $(if $(filter 8,$(LANES)),$(BUILD)/8_final.gds)
# $(call tm2_decks,GDS,CELL,DIR): writes DIR/kit.* and DIR/own.*, and prints both reports.
define tm2_decks
rm -rf $(3) && mkdir -p $(3)
klayout -b -r $(KIT_DRC)/ihp-sg13g2.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3))/kit.lyrdb \
  -rd log=$(abspath $(3))/kit.log -rd run_mode=tiling -rd tables=topmetal2 -rd no_feol=true -rd no_beol=true \
  -rd no_forbidden=true -rd no_pin=true -rd no_offgrid=true -rd no_angle=true -rd threads=4 > $(3)/kit.out 2>&1
klayout -b -r scripts/tm2_wide_space.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3))/own.lyrdb \
  > $(3)/own.log 2>&1
python3 scripts/drc_recommended.py $(3)/kit.lyrdb --log $(3)/kit.log --top $(2) --rule TM2.bR --rule TM2.b \
  --expect "RECOMMENDED enabled: true" --expect "tiling mode is enabled" --expect "Executing rule TM2.bR" \
  --expect "completed in" > $(3)/kit.txt; echo $$? > $(3)/kit.status; cat $(3)/kit.txt
python3 scripts/drc_recommended.py $(3)/own.lyrdb --log $(3)/own.log --top $(2) --rule TM2.bR \
  --expect "TM2.bR done" > $(3)/own.txt; echo $$? > $(3)/own.status; cat $(3)/own.txt
endef

tm2-wide-space: pad-straps-gds $(if $(filter 8,$(LANES)),gds)
	rm -rf $(TM2_DIR)
	$(foreach gds,$(TM2_GDS),$(call tm2_decks,$(gds),$(TOP),$(TM2_DIR)/$(subst /,_,$(gds)))$(newline))
	cat $(TM2_DIR)/*/*.status | sort | uniq -c
	test -z "$$(cat $(TM2_DIR)/*/*.status | grep -v '^0$$')"

# Two wide lines 4 um apart and a wide line with a narrow one 4 um beside it must fail both decks
# as they are known to: our deck marks both pairs, the kit's only the second, since its shielding
# hides the first.
TM2_BAD = build/checks/tm2_wide_space_bad
tm2-wide-space-fails:
	rm -rf $(TM2_BAD) && mkdir -p $(TM2_BAD)
	klayout -zz -r tests/cases/tm2_wide_space.py -rd out_file=$(TM2_BAD)/pairs.gds
	$(call tm2_decks,$(TM2_BAD)/pairs.gds,tm2_pairs,$(TM2_BAD)/decks)
	test "$$(cat $(TM2_BAD)/decks/kit.status $(TM2_BAD)/decks/own.status)" = "$$(printf '1\n1')"
	grep -q "^  TM2.bR: 1 " $(TM2_BAD)/decks/kit.txt
	grep -q "^  TM2.bR: 3 " $(TM2_BAD)/decks/own.txt

# Fast-corner hold at the sign-off's 26 closest ends, read on the routed layout under each of
# the flow's ways of timing it, against the last whole sign-off run.
HOLD_CORRELATION = $(BUILD)/hold_correlation
SIGNOFF_FAST_FACTS = build/signoff/full/timing/func/fast_1p32V_m40C/sta.tsv
HOLD_CASES = fast_alone:$(abspath build/signoff/full/parasitics/fast_1p32V_m40C.spef) \
  flow:$(abspath build/signoff/full/parasitics/fast_1p32V_m40C.spef) fast_alone:placement flow:placement \
  fast_alone:extract fast_alone:extract_scaled
hold_name = $(HOLD_CORRELATION)/$(1)_$(notdir $(basename $(2)))
hold_case = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_DB=$(FINAL).odb HOLD_CASE=$(1) HOLD_PARASITICS=$(2) \
  HOLD_ENDS=$(HOLD_CORRELATION)/ends.txt HOLD_REPORT=$(hold_name).rpt $(call timing_script,scripts/hold_correlation.tcl,$(hold_name).log)
hold-correlation:
	rm -rf $(HOLD_CORRELATION) && mkdir -p $(HOLD_CORRELATION)
	awk -F'\t' '$$1 == "slack" && $$2 == "min" && $$3 == "hold"' $(SIGNOFF_FAST_FACTS) | sort -t'	' -k5 -g \
	  | awk -F'\t' '!seen[$$6]++ {print $$6, $$5} $$6 !~ /u_macro/ && flops++ >= 6 {exit}' > $(HOLD_CORRELATION)/ends.txt
	test -s $(HOLD_CORRELATION)/ends.txt
	$(foreach case,$(HOLD_CASES),$(call hold_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))$(newline))
	tail -n 1 $(HOLD_CORRELATION)/*.rpt

equiv: place
	$(call equivalence,$(BUILD)/5_place.v)

early: place $(BENCH_COPIES)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def --out $(SIGNOFF_DIR)/early -j $(THREADS)

# Both grades. The 8-lane grade's whole chain runs beside the banked grade's layout and own checks, each
# side in a make of its own at -j 1, and each side's log is printed whole when it ends. The
# banked grade's two sign-off runs follow, so that one whole sign-off runs at a time.
signoff:
	$(MAKE) -j 2 --output-sync=recurse signoff-side-8 signoff-side-16
	$(MAKE) -j 1 LANES=16 FFT_BANKED=1 signoff-runs-lanes16

signoff-side-8:
	$(MAKE) -j 1 signoff-8

signoff-side-16:
	$(MAKE) -j 1 LANES=16 FFT_BANKED=1 checks-lanes16-lp

# The whole sign-off of release 1.0 and of the release layout, release 1.0 with its pad strap
# ECO, with the project's own checks beside them. The clock tree and scan_en are checked last,
# on the parasitics of the sign-off.
signoff-8: gds $(BENCH_COPIES)
	$(MAKE) pad-straps-gds
	$(MAKE) handoff pinout
	$(MAKE) handoff-budgets handoff-compare
	$(MAKE) clock-tree-routed gating-share
	$(MAKE) scan-shift PLACED_NETLIST=$(FINAL).v
	$(MAKE) reset-x SYNTH_NETLIST=$(FINAL).v
	$(MAKE) power-ratio sram-idle ir-scaled hold-area
	$(MAKE) pad-straps-check gds-frozen straps-ir tm2-wide-space
	$(MAKE) -j 3 straps-unbonded
	$(MAKE) straps-currents
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(THREADS)
	signoff run $(STRAPS_CONFIG) --out build/signoff/straps -j $(THREADS)
	$(MAKE) clock-tree-signoff clock-skew-steps clock-tree-edge-fails clock-tree-fall-fails
	$(MAKE) scan-enable-arrival scan-enable-arrival-fails
	$(MAKE) timing-fill clock-tree-fill fill-fails

# The 16-lane grade, built and checked as release 1.1 is, on its own strapped layout. Its
# sign-off runs the kit's extra rules. The release run follows the whole one.
signoff-lanes16:
	$(MAKE) checks-lanes16
	$(MAKE) signoff-runs-lanes16

checks-lanes16:
	$(MAKE) LANES=16 pad-straps-gds check-flow check-floorplan
	$(MAKE) LANES=16 handoff pinout-grades pinout-grades-fails
	$(MAKE) LANES=16 handoff-budgets
	$(MAKE) LANES=16 clock-tree-routed gating-share
	$(MAKE) LANES=16 scan-shift PLACED_NETLIST=$(BUILD_16)/8_eco.v
	$(MAKE) LANES=16 reset-x SYNTH_NETLIST=$(BUILD_16)/8_eco.v
	$(MAKE) LANES=16 power-ratio sram-idle hold-area power-units
	$(MAKE) LANES=16 pad-straps-check gds-frozen straps-ir
	$(MAKE) LANES=16 -j 3 straps-unbonded
	$(MAKE) LANES=16 straps-currents
	$(MAKE) LANES=16 handoff-reports

# The banked grade takes release 2.0's checks, its power target, the stricter antenna deck, the
# TopMetal2 wide-line space, the failing cases of the clock check on the placed design and of the
# views' read-back, and timing with the GDS's metal fill.
checks-lanes16-lp:
	test "$(GRADE_16)" = lanes16_flip
	$(MAKE) checks-lanes16
	$(MAKE) LANES=16 power-target power-target-fails antenna-strict tm2-wide-space
	$(MAKE) LANES=16 clock-tree-fails handoff-budgets-fails
	$(MAKE) LANES=16 timing-fill clock-tree-fill fill-fails

# The failing cases that read the whole run's parasitics follow it, for the banked grade only.
signoff-runs-lanes16:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/full -j $(THREADS)
	$(MAKE) LANES=16 clock-tree-signoff scan-enable-arrival $(if $(filter 1,$(FFT_BANKED)),,scan-enable-rule-grades)
	$(if $(filter 1,$(FFT_BANKED)),$(MAKE) LANES=16 clock-tree-edge-fails clock-tree-fall-fails scan-enable-arrival-fails)
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_DIR)/release -j $(THREADS)

# CI runs coverage and mutants at 16 lanes only in signoff-lanes16, to stay within its time.
ifeq ($(LANES),16)
SIGNOFF_CI_CHECKS := lock,design,bench
else
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
endif
signoff-ci: $(BENCH_COPIES)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_DIR)/ci -j $(THREADS)

# The committed cases of both lane counts must equal what the model writes.
model-test:
	python3 model/test_model.py

# What CI runs. The two grades run side by side, each in its own folders, and each log is
# printed whole when its grade ends. The 16-lane side runs the banked grade, the FFT's block test, and
# the patched bench's failing cases and its runs with the RTL's assertions. Each side runs the failing
# cases of the four RTL mends on its own grade.
test:
	$(MAKE) model-test
	$(MAKE) -j 2 --output-sync=recurse test-grade-8 test-grade-16

test-grade-8:
	$(MAKE) -j 1 signoff-ci
	$(MAKE) -j 1 ci-flow equiv early check-floorplan-fails gating-share bench-assert mend-bench-fails-8 \
	  tm2-wide-space-fails

test-grade-16:
	$(MAKE) -j 1 LANES=16 FFT_BANKED=1 signoff-ci
	$(MAKE) -j 1 LANES=16 FFT_BANKED=1 ci-flow equiv early
	$(MAKE) -j 1 fft-banked fft-banked-fails
	$(MAKE) -j 1 flip-model-test flip-bench-fails flip-bench-assert flip-bench-assert-fails mend-bench-fails-16

# PICTURES
# Drawn by OpenROAD's viewer, then cut to 64 colours to keep them small. The 16-lane grade's
# pictures take its name as a prefix.
IMAGES := doc/images/$(if $(filter 16,$(LANES)),$(GRADE_16)_)
picture: place
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/5_place.def \
	  PLACED_PNG=$(BUILD)/placed.png CONGESTION_PNG=$(BUILD)/congestion.png \
	  openroad -gui flow/picture.tcl > $(BUILD)/picture.log 2>&1
	magick $(BUILD)/placed.png -colors 64 $(IMAGES)placed.png
	magick $(BUILD)/congestion.png -colors 64 $(IMAGES)congestion.png

# The router's congestion at global routing on the 16-lane trial, drawn from the capacity and usage
# that it leaves in the database and the nets of its guides. The figures that the map must meet
# are those that the router printed for that trial (runs/lanes16_trial.rst): its tightest area
# and each layer's capacity.
# Release 2.1's trial (runs/lanes16_lp_trial.rst) printed its own.
ifeq ($(GRADE_16),lanes16_flip)
ROUTER_TIGHTEST := 86
ROUTER_AREA := 1569.6,1713.6,1598.4,1742.4
ROUTER_CAPACITY := Metal1=210186,Metal2=315309,Metal3=576596,Metal4=764758,Metal5=1105012
else
ROUTER_TIGHTEST := 82
ROUTER_AREA := 1569.6,1713.6,1598.4,1742.4
ROUTER_CAPACITY := Metal1=210575,Metal2=315309,Metal3=576596,Metal4=764758,Metal5=1105012
endif
congestion_map = python3 scripts/congestion_map.py $(1)/gcells.txt $(1)/global.guide $(1)/global.def \
  --lef-dir $(PLATFORM_DIR)/lef --router-tightest $(2) --router-area $(ROUTER_AREA) \
  --router-capacity $(ROUTER_CAPACITY) --output $(3)
picture-congestion: global-route
	test "$(LANES)" = 16
	mkdir -p doc/images $(BUILD)/congestion
	CONGESTION_DB=$(BUILD)/7_1_global.odb CONGESTION_DIR=$(BUILD)/congestion \
	  $(call layout,flow/congestion_dump.tcl,$(BUILD)/congestion_dump.log)
	$(call congestion_map,$(BUILD)/congestion,$(ROUTER_TIGHTEST),$(BUILD)/grt_congestion.png)
	magick $(BUILD)/grt_congestion.png -colors 64 $(IMAGES)grt_congestion.png

# Held to a tightest area of 90%, the same map must fail.
picture-congestion-fails: picture-congestion
	$(call congestion_map,$(BUILD)/congestion,90,$(BUILD)/congestion/tight.png) > $(BUILD)/congestion/tight.txt; \
	  test $$? -eq 1
	grep "CONGESTION-MAP FAIL" $(BUILD)/congestion/tight.txt

# The FFT's placed cells by 100 um tile, white where they would fill it, and the figures behind it.
picture-fft-density: place
	mkdir -p doc/images $(BUILD)/density
	python3 scripts/unit_density.py $(BUILD)/5_place.def --lef-dir $(PLATFORM_DIR)/lef --unit u_core.u_fft. \
	  --pgm $(BUILD)/density/fft.pgm > $(BUILD)/density/fft.txt; status=$$?; cat $(BUILD)/density/fft.txt; exit $$status
	magick $(BUILD)/density/fft.pgm -filter point -resize 520x520 $(IMAGES)fft_density.png

# A close view of the two core rings at the middle of the south side, from the sign-off GDS.
picture-rings: pad-straps-gds
	mkdir -p doc/images
	klayout -zz -r scripts/ring_picture.py -rd gds=$(abspath $(STRAPS_GDS)) -rd out=$(abspath $(BUILD))/rings.png \
	  -rd box=1245,320,1325,380 > $(BUILD)/picture_rings.log 2>&1 || { cat $(BUILD)/picture_rings.log; false; }
	magick $(BUILD)/rings.png -colors 64 $(IMAGES)rings.png

picture-routed: eco
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL).def ROUTED_PNG=$(BUILD)/routed.png \
	  openroad -gui flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1
	magick $(BUILD)/routed.png -colors 64 $(IMAGES)routed.png

clean:
	rm -rf $(BUILD) $(SIGNOFF_DIR)/ci $(SIGNOFF_DIR)/early

# Checks of the gating share, reset and scan shift.
include tests/checks.mk
include tests/bench.mk
include tests/mend.mk
include tests/power.mk

# Release 1.1, the pad strap ECO on release 1.0.
include eco/eco.mk

# The final layout's parasitics with the GDS stage's metal fill.
include flow/fill.mk

# Views of the die for chip integration, from release 1.1.
HANDOFF_LAYOUT := $(STRAPS_DB)
HANDOFF_GDS := $(STRAPS_GDS)
include flow/handoff.mk
