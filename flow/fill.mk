# METAL FILL IN THE PARASITICS
# The DEF holds none of the GDS stage's metal fill, so a copy of it takes the fill of the final
# GDS, the kit's and ours, as shapes of a special net of its own, and is extracted as the
# sign-off extracts. The extraction ignores a FILLS section and layer blockages. It reads the
# net as ground, and grounded fill adds more capacitance than the floating fill of the masks,
# so these figures lean to the pessimistic side (runs/fill_parasitics.rst). The same scripts
# on the DEF without fill give the figures to compare.
FILL_LAYOUT ?= $(STRAPS_DB)
FILL_GDS ?= $(STRAPS_GDS)
FILL_DIR = $(STRAPS)/fill
FILL_KEY := $(call key,$(STRAPS_GDS_KEY) $(FILL_LAYOUT) $(FILL_GDS),flow/fill_def.py flow/extract.tcl)
FILL_RUNS := no_fill fill
FILL_CORNERS := slow fast
FILL_INSERTION_LIMIT := 3.5
FILL_TIMING = $(CHECKS_BUILD)/fill_timing
FILL_CLOCK = $(CHECKS_BUILD)/fill_clock
FILL_CASES = $(CHECKS_BUILD)/fill_cases
corner_scale = $(shell sed -n 's/^set rc_corner_scale {.*$(1) \([0-9.]*\).*/\1/p' flow/settings.tcl)

.PHONY: fill-def fill-extract timing-fill clock-tree-fill fill-fails

fill_def = klayout -zz -r flow/fill_def.py -rd gds_file=$(1) -rd def_file=$(FILL_LAYOUT).def -rd out_file=$(2) \
  -rd map_file=$(PLATFORM_DIR)/sg13g2.map > $(3) 2>&1

fill-def: $(call stamp,fill_def,$(FILL_KEY))
$(call stamp,fill_def,$(FILL_KEY)): $(call straps_stamp,gds,$(STRAPS_GDS_KEY))
	rm -rf $(FILL_DIR) && mkdir -p $(FILL_DIR)
	test -s $(FILL_LAYOUT).def
	test -s $(FILL_GDS)
	$(call fill_def,$(FILL_GDS),$(FILL_DIR)/fill.def,$(FILL_DIR)/fill_def.log) || { cat $(FILL_DIR)/fill_def.log; false; }
	cat $(FILL_DIR)/fill_def.log
	rm -f $(BUILD)/stamps/fill_def.*.sha && echo $(FILL_KEY) > $@

# PARASITICS
# Each corner's SPEF is the extraction with the capacitance scaled in its C_UNIT line, as the
# sign-off's are.
scale_spef = sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(2) PF/' $(1) > $(3) && grep -q '^\*C_UNIT $(2) PF$$' $(3)

fill-extract: $(call stamp,fill_extract,$(FILL_KEY))
$(call stamp,fill_extract,$(FILL_KEY)): $(call stamp,fill_def,$(FILL_KEY))
	rm -f $(FILL_DIR)/*.spef
	$(call extract,$(FILL_DIR)/fill.def,$(FILL_DIR)/fill.spef,$(FILL_DIR)/extract_fill.log)
	$(call extract,$(FILL_LAYOUT).def,$(FILL_DIR)/no_fill.spef,$(FILL_DIR)/extract_no_fill.log)
	$(foreach run,$(FILL_RUNS),$(foreach corner,$(FILL_CORNERS),\
	  $(call scale_spef,$(FILL_DIR)/$(run).spef,$(call corner_scale,$(corner)),$(FILL_DIR)/$(run)_$(corner).spef)$(newline)))
	python3 scripts/spef_caps.py $(FILL_DIR)/no_fill.spef $(FILL_DIR)/fill.spef > $(FILL_DIR)/caps.txt
	cat $(FILL_DIR)/caps.txt
	rm -f $(BUILD)/stamps/fill_extract.*.sha && echo $(FILL_KEY) > $@

# TIMING
# Setup and hold in every mode, a session for each corner, with and without fill.
corner_timing = PLATFORM_DIR=$(PLATFORM_DIR) CORNER_TIMING_DB=$(FILL_LAYOUT).odb \
  CORNER_TIMING_SPEF=$(FILL_DIR)/$(1)_$(2).spef CORNER_TIMING_CORNER=$(2) CORNER_TIMING_REPORT=$(3)/$(1)_$(2).rpt \
  $(call timing_script,scripts/corner_timing.tcl,$(3)/$(1)_$(2).log)
corner_figures = python3 scripts/corner_figures.py --insertion-limit $(FILL_INSERTION_LIMIT) \
  $(foreach run,$(FILL_RUNS),$(foreach corner,$(FILL_CORNERS),--$(1) $(run):$(corner):$(2)/$(run)_$(corner).rpt))

timing-fill: $(call stamp,fill_extract,$(FILL_KEY))
	rm -rf $(FILL_TIMING) && mkdir -p $(FILL_TIMING)
	$(foreach run,$(FILL_RUNS),$(foreach corner,$(FILL_CORNERS),\
	  $(call corner_timing,$(run),$(corner),$(FILL_TIMING)) || { tail -5 $(FILL_TIMING)/$(run)_$(corner).log; false; }$(newline)))
	$(call corner_figures,timing,$(FILL_TIMING)) > $(FILL_TIMING)/figures.txt; status=$$?; \
	  cat $(FILL_TIMING)/figures.txt; exit $$status

# CLOCK TREE
# The clock check of the routed layout on the same parasitics. Its reports are read for the
# figures before its own verdict, a missed limit, fails the target.
clock-tree-fill: $(call stamp,fill_extract,$(FILL_KEY))
	rm -rf $(FILL_CLOCK) && mkdir -p $(FILL_CLOCK)
	$(foreach run,$(FILL_RUNS),$(foreach corner,$(FILL_CORNERS),\
	  $(call clock_tree_check,$(FILL_LAYOUT).odb,$(FILL_DIR)/$(run)_$(corner).spef,$(FILL_CLOCK)/$(run)_$(corner).rpt,\
	  $(FILL_CLOCK)/$(run)_$(corner).log,$(corner)); test $$? -le 1$(newline)))
	$(call corner_figures,clock-tree,$(FILL_CLOCK)) > $(FILL_CLOCK)/figures.txt; status=$$?; \
	  cat $(FILL_CLOCK)/figures.txt; grep -H '^CLOCK-TREE' $(FILL_CLOCK)/*.rpt; \
	  test $$status -eq 0 && ! grep -q '^CLOCK-TREE FAIL' $(FILL_CLOCK)/*.rpt

# FAILING CASES
# A GDS without metal fill, a missing SPEF, spoiled and missing reports, and tighter limits:
# a setup slack of 1 ns, and an insertion limit 0.02 ns under the falling edge's without fill,
# which the falling edge alone must miss, with fill and without.
fill-fails:
	test -s $(FILL_TIMING)/fill_slow.rpt
	test -s $(FILL_CLOCK)/fill_slow.rpt
	rm -rf $(FILL_CASES) && mkdir -p $(FILL_CASES)/timing $(FILL_CASES)/clock
	$(call fill_def,$(abspath $(STRAPS))/gds/merged.gds,$(FILL_CASES)/unfilled.def,$(FILL_CASES)/unfilled.log); test $$? -ne 0
	grep -x 'fill def: no fill on Metal1 Metal2 Metal3 Metal4 Metal5 in .*/merged.gds' $(FILL_CASES)/unfilled.log
	test ! -e $(FILL_CASES)/unfilled.def
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER_TIMING_DB=$(FILL_LAYOUT).odb CORNER_TIMING_SPEF=$(FILL_DIR)/missing.spef \
	  CORNER_TIMING_CORNER=slow CORNER_TIMING_REPORT=$(FILL_CASES)/missing.rpt \
	  $(call timing_script,scripts/corner_timing.tcl,$(FILL_CASES)/missing.log); test $$? -eq 2
	grep -x 'CORNER-TIMING ERROR: cannot read .*/missing.spef' $(FILL_CASES)/missing.log
	cp $(FILL_TIMING)/*.rpt $(FILL_CASES)/timing/
	sed -i 's/^func setup .*/func setup none/' $(FILL_CASES)/timing/fill_slow.rpt
	$(call corner_figures,timing,$(FILL_CASES)/timing) > $(FILL_CASES)/line.txt; test $$? -eq 2
	grep -x "CORNER-FIGURES ERROR: .*/fill_slow.rpt, line [0-9]* can't be parsed: func setup none" $(FILL_CASES)/line.txt
	rm $(FILL_CASES)/timing/fill_slow.rpt
	$(call corner_figures,timing,$(FILL_CASES)/timing) > $(FILL_CASES)/report.txt; test $$? -eq 2
	grep -x "CORNER-FIGURES ERROR: .*/fill_slow.rpt: No such file or directory" $(FILL_CASES)/report.txt
	cp $(FILL_CLOCK)/*.rpt $(FILL_CASES)/clock/
	sed -i '0,/^  insertion, fall .*/s//  insertion, fall  none/' $(FILL_CASES)/clock/fill_slow.rpt
	$(call corner_figures,clock-tree,$(FILL_CASES)/clock) > $(FILL_CASES)/insertion_line.txt; test $$? -eq 2
	grep -x "CORNER-FIGURES ERROR: .*/fill_slow.rpt, line [0-9]* can't be parsed:   insertion, fall  none" \
	  $(FILL_CASES)/insertion_line.txt
	$(call corner_figures,timing,$(FILL_TIMING)) --slack-limit 1.0 > $(FILL_CASES)/slack.txt; test $$? -eq 1
	grep -x 'CORNER-FIGURES FAIL: fill: setup slack +0.[0-9]* ns under +1.000 ns, func mode, slow corner, at .*' \
	  $(FILL_CASES)/slack.txt
	limit=$$(awk '/^fall, slow, latest sink/ {printf "%.2f", $$5 - 0.02}' $(FILL_CLOCK)/figures.txt) && test -n "$$limit" \
	  && { $(call corner_figures,clock-tree,$(FILL_CLOCK)) --insertion-limit $$limit > $(FILL_CASES)/insertion.txt; \
	  test $$? -eq 1; } \
	  && grep -x "CORNER-FIGURES FAIL: fill: core clock insertion 3.[0-9]* ns over $$limit ns, falling edge, at .*" \
	  $(FILL_CASES)/insertion.txt \
	  && grep -x "CORNER-FIGURES FAIL: no_fill: core clock insertion 3.[0-9]* ns over $$limit ns, falling edge, at .*" \
	  $(FILL_CASES)/insertion.txt
	! grep 'rising edge' $(FILL_CASES)/insertion.txt
