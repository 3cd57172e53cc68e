TOP := badalona_acq
BUILD := build/flow
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_CONFIG := signoff/$(TOP).toml

# The RTL list is the one that design.json gives the sign-off, else every file in rtl/.
RTL_FILES ?= $(or $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
MODES := func shift capture

include tools/tools.mk

define newline


endef

.PHONY: all synth floorplan scan pdn place ci-flow check-flow equiv early check-floorplan \
  check-floorplan-fails picture signoff-ci test clean versions

all: place

# STAGE KEYS
# Each stage is redone when the content of its inputs changes, whatever their dates say.
# A stage key hashes the previous key, the stage's files and its settings.
key = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_FILES) tools/tools.mk
SYNTH_KEY := $(call key,$(THREADS) $(RTL_FILES),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(FLOW_COMMON) flow/floorplan.tcl)
SCAN_KEY := $(call key,$(FLOORPLAN_KEY),$(FLOW_COMMON) flow/scan.tcl)
PDN_KEY := $(call key,$(SCAN_KEY),$(FLOW_COMMON) flow/pdn.tcl)
PLACE_KEY := $(call key,$(PDN_KEY),$(FLOW_COMMON) flow/place.tcl flow/stitch.tcl)
stamp = $(BUILD)/stamps/$(1).$(2).sha

# SYNTHESIS
synth: $(call stamp,synth,$(SYNTH_KEY))
$(call stamp,synth,$(SYNTH_KEY)):
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth $(BUILD)/stamps
	$(call synthesize,$(BUILD)/synth,constraints/func.sdc,$(RTL_FILES))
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

equiv: place
	$(call equivalence,$(BUILD)/5_place.v)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def --out build/signoff/early -j $(THREADS)

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci -j $(THREADS)

# What CI runs, in this order.
test:
	$(MAKE) signoff-ci
	$(MAKE) ci-flow equiv early check-floorplan-fails

# PICTURES
# Drawn by OpenROAD's viewer, then cut to 64 colours to keep them small.
picture: place
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/5_place.def \
	  PLACED_PNG=$(BUILD)/placed.png CONGESTION_PNG=$(BUILD)/congestion.png \
	  openroad -gui flow/picture.tcl > $(BUILD)/picture.log 2>&1
	magick $(BUILD)/placed.png -colors 64 doc/images/placed.png
	magick $(BUILD)/congestion.png -colors 64 doc/images/congestion.png

clean:
	rm -rf $(BUILD) build/signoff/ci build/signoff/early
