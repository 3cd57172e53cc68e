BUILD ?= build/flow
POWER_BUILD ?= build/power
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
ROUTED_DEF ?= $(BUILD)/8_eco.def
ROUTED_NETLIST ?= $(BUILD)/8_eco.v
POWER_THREADS ?= 4
POWER_LANES ?= 8
POWER_WINDOWS := search capture idle
POWER_CASES := $(POWER_BUILD)/cases
POWER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) POWER_DEF=$(ROUTED_DEF) THREADS=$(POWER_THREADS) \
  POWER_SPEF=$(POWER_BUILD)/route.spef
power_window = $(POWER_ENV) POWER_VCD=$(1) POWER_REPORT=$(2) openroad -exit -no_init scripts/power_window.tcl > $(3) 2>&1
power_ratio = python3 scripts/power_ratio.py --search $(POWER_BUILD)/search.rpt --capture $(POWER_BUILD)/capture.rpt \
  --idle $(1) > $(2)
IR_POWER ?= $(POWER_BUILD)/ir/search_power.tsv
# $(call ir_scaled,DIR,PADS,[DEF],[NET PERCENT ... that the drop must stay under])
ir_scaled = $(POWER_ENV) $(if $(3),POWER_DEF=$(3)) IR_POWER=$(IR_POWER) IR_DIR=$(1) IR_PADS="$(2)" IR_BELOW="$(4)" \
  openroad -exit -no_init scripts/ir_scaled.tcl > $(1)/ir_scaled.log 2>&1
hold_area = python3 scripts/hold_area.py $(1) --lef-dir $(PLATFORM_DIR)/lef > $(2)

.PHONY: power-ratio power-ratio-fails power-target power-target-fails power-near power-near-fails sram-idle sram-idle-fails ir-scaled ir-scaled-fails ir-map hold-area hold-area-fails
.SECONDARY: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window)_dump.vcd $(POWER_BUILD)/$(window)_window.vcd)

# PARASITICS
$(POWER_BUILD)/route.spef: $(ROUTED_DEF) scripts/power_rc.tcl scripts/power_design.tcl
	mkdir -p $(POWER_BUILD)
	$(POWER_ENV) openroad -exit -no_init scripts/power_rc.tcl > $(POWER_BUILD)/route_rc.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/route_rc.log; rm -f $@; false; }

# ACTIVITY
# Each window is cut out of its own netlist run, and every cell pin gets the activity of its net.
$(POWER_BUILD)/%_dump.vcd: $(ROUTED_NETLIST) tests/gate/power_tb.sv tests/gate/power.f
	mkdir -p $(POWER_BUILD) && rm -f $@
	$(call power_simulation,$<,$*,$@,$(POWER_BUILD)/$*_bench.log,$(POWER_THREADS)) \
	  || { tail -20 $(POWER_BUILD)/$*_bench.log; rm -f $@; false; }
	grep -q "POWER-BENCH PASS" $(POWER_BUILD)/$*_bench.log || { rm -f $@; false; }

$(POWER_BUILD)/%_window.vcd: $(POWER_BUILD)/%_dump.vcd $(ROUTED_NETLIST) scripts/vcd_window.py
	python3 scripts/vcd_window.py $< $(POWER_BUILD)/$*_bench.log $@ --netlist $(ROUTED_NETLIST) \
	  || { rm -f $@; false; }

# The search bench finds the pass boundaries from the sequencer's cycle counter. In these copies of the
# netlist the counter's top flop and its loads move to a new net, and the design runs as before. With the
# probed net left open the bench must find no boundary, and fed from the bit below it must see passes of
# 2,048 cycles.
.PHONY: power-bench-fails
power-bench-fails: $(ROUTED_NETLIST) tests/gate/power_tb.sv tests/gate/power.f
	mkdir -p $(POWER_CASES)
	sed -e 's/(\\u_core\.u_sequencer\.cycle\[11\] )/(\\u_core.u_sequencer.cycle_moved[11] )/' \
	  -e 's/^ *wire \\u_core\.u_sequencer\.cycle\[11\] ;$$/&\n wire \\u_core.u_sequencer.cycle_moved[11] ;/' \
	  $< > $(POWER_CASES)/counter_open.v
	sed 's/^ *wire \\u_core\.u_sequencer\.cycle_moved\[11\] ;$$/&\n assign \\u_core.u_sequencer.cycle[11] = \\u_core.u_sequencer.cycle[10] ;/' \
	  $(POWER_CASES)/counter_open.v > $(POWER_CASES)/counter_short.v
	$(call power_simulation,$(POWER_CASES)/counter_open.v,search,/dev/null,$(POWER_CASES)/counter_open.log,$(POWER_THREADS)); \
	  test $$? -eq 1
	grep "POWER-BENCH FAIL: 0 of 9 pass boundaries found" $(POWER_CASES)/counter_open.log
	$(call power_simulation,$(POWER_CASES)/counter_short.v,search,/dev/null,$(POWER_CASES)/counter_short.log,$(POWER_THREADS)); \
	  test $$? -eq 1
	grep "POWER-BENCH FAIL: pass 0 lasts 2048 core cycles, expected 4096" $(POWER_CASES)/counter_short.log
	grep "POWER-BENCH FAIL: the window lasts 14336 core cycles, not 7 whole passes" $(POWER_CASES)/counter_short.log
	! grep -q "POWER-BENCH PASS" $(POWER_CASES)/counter_open.log $(POWER_CASES)/counter_short.log

# POWER
$(POWER_BUILD)/%.rpt: $(POWER_BUILD)/%_window.vcd $(POWER_BUILD)/route.spef scripts/power_window.tcl
	$(call power_window,$<,$@,$(POWER_BUILD)/$*_power.log) || { tail -20 $(POWER_BUILD)/$*_power.log; rm -f $@; false; }

power-ratio: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).rpt)
	$(call power_ratio,$(POWER_BUILD)/idle.rpt,$(POWER_BUILD)/power_ratio.txt); \
	  status=$$?; cat $(POWER_BUILD)/power_ratio.txt; exit $$status

# An idle window that holds the full-search activity must miss the idle limit.
power-ratio-fails: $(POWER_BUILD)/search.rpt $(POWER_BUILD)/capture.rpt
	mkdir -p $(POWER_CASES)
	$(call power_ratio,$(POWER_BUILD)/search.rpt,$(POWER_CASES)/power_ratio_busy.txt); test $$? -eq 1
	grep "POWER-RATIO FAIL: armed idle" $(POWER_CASES)/power_ratio_busy.txt

# Release 2.1's target: full-search standard-cell power at most 57.6 mW, 15% below release 2.0's
# 67.82 mW. Against 40 mW the same reports must miss it.
POWER_TARGET_MW ?= 57.6
power_target = $(call power_ratio,$(POWER_BUILD)/idle.rpt,$(2)) --search-limit-mw $(1)
power-target: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).rpt)
	$(call power_target,$(POWER_TARGET_MW),$(POWER_BUILD)/power_target.txt); \
	  status=$$?; cat $(POWER_BUILD)/power_target.txt; exit $$status

power-target-fails: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).rpt)
	mkdir -p $(POWER_CASES)
	$(call power_target,40.0,$(POWER_CASES)/power_target_40.txt); test $$? -eq 1
	grep "POWER-TARGET FAIL: full-search standard-cell power [0-9.]* mW, over 40.0 mW" $(POWER_CASES)/power_target_40.txt

# A full-search power that must stay within a percentage of a reference figure, given as
# POWER_NEAR="MW PERCENT". Held to within 1% of 40 mW, the same reports must fail.
POWER_NEAR ?=
power-near: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).rpt)
	test -n "$(POWER_NEAR)"
	$(call power_ratio,$(POWER_BUILD)/idle.rpt,$(POWER_BUILD)/power_near.txt) --search-near-mw $(POWER_NEAR); \
	  status=$$?; cat $(POWER_BUILD)/power_near.txt; exit $$status

power-near-fails: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).rpt)
	mkdir -p $(POWER_CASES)
	$(call power_ratio,$(POWER_BUILD)/idle.rpt,$(POWER_CASES)/power_near_40.txt) --search-near-mw 40.0 1.0; test $$? -eq 1
	grep "POWER-TARGET FAIL: full-search standard-cell power [0-9.]* mW, [-+0-9.]*% from 40.00 mW, outside 1.0%" \
	  $(POWER_CASES)/power_near_40.txt

# SRAM ENABLES IN IDLE
sram-idle: $(POWER_BUILD)/idle_window.vcd $(ROUTED_NETLIST)
	python3 scripts/sram_idle.py $< $(ROUTED_NETLIST) > $(POWER_BUILD)/sram_idle.txt; \
	  status=$$?; cat $(POWER_BUILD)/sram_idle.txt; exit $$status

# The capture window, in which the capture store is written, must fail as idle.
sram-idle-fails: $(POWER_BUILD)/capture_window.vcd $(ROUTED_NETLIST)
	mkdir -p $(POWER_CASES)
	python3 scripts/sram_idle.py $< $(ROUTED_NETLIST) > $(POWER_CASES)/sram_capture.txt; test $$? -eq 1
	grep "SRAM-IDLE FAIL: u_core.u_capture.u_cap0.u_macro A_MEN is high" $(POWER_CASES)/sram_capture.txt

# STATIC DROP
# The drop check reads no timing views, so the instance powers of the full-search window are
# written to a table first.
$(IR_POWER): $(POWER_BUILD)/search_window.vcd $(POWER_BUILD)/route.spef scripts/ir_power.tcl scripts/power_design.tcl
	mkdir -p $(@D)
	$(POWER_ENV) POWER_VCD=$< IR_POWER=$@ openroad -exit -no_init scripts/ir_power.tcl > $(@D)/ir_power.log 2>&1 \
	  || { tail -20 $(@D)/ir_power.log; rm -f $@; false; }

ir-scaled: $(IR_POWER) $(ROUTED_DEF) scripts/ir_scaled.tcl
	mkdir -p $(POWER_BUILD)/ir
	$(call ir_scaled,$(POWER_BUILD)/ir,); status=$$?; grep "^power:\|^IR-SCALED" $(POWER_BUILD)/ir/ir_scaled.log; \
	  test $$status -eq 0 || tail -5 $(POWER_BUILD)/ir/ir_scaled.log; exit $$status

# Fed from the second north pad pair alone, the grid must miss the limit. No strap joins the
# north pads to the core ring, so their current runs along the pad ring's rails to the east and
# west sides. The east pair alone stays within the limit.
ir-scaled-fails: $(IR_POWER) $(ROUTED_DEF) scripts/ir_scaled.tcl
	mkdir -p $(POWER_CASES)/ir_north
	$(call ir_scaled,$(POWER_CASES)/ir_north,u_pad_vdd_north_1 u_pad_vss_north_1); test $$? -eq 1
	grep "IR-SCALED FAIL: VDD" $(POWER_CASES)/ir_north/ir_scaled.log

ir-map: ir-scaled scripts/ir_map.py
	mkdir -p doc/images
	python3 scripts/ir_map.py $(POWER_BUILD)/ir/VDD.voltage.csv $(ROUTED_DEF) --lef-dir $(PLATFORM_DIR)/lef \
	  --output doc/images/ir_vdd.png

# HOLD BUFFERS
hold-area: $(ROUTED_DEF)
	mkdir -p $(POWER_BUILD)
	$(call hold_area,$<,$(POWER_BUILD)/hold_area.txt); status=$$?; cat $(POWER_BUILD)/hold_area.txt; exit $$status

# Every buffer of the routed design, named as a hold buffer, must miss the limit.
hold-area-fails: $(ROUTED_DEF)
	mkdir -p $(POWER_CASES)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && $$3 ~ /^sg13g2_buf_/ {$$2 = "hold" (900000 + NR)} {print}' $< > $(POWER_CASES)/buffers_as_hold.def
	$(call hold_area,$(POWER_CASES)/buffers_as_hold.def,$(POWER_CASES)/hold_area.txt); test $$? -eq 1
	grep "HOLD-AREA FAIL" $(POWER_CASES)/hold_area.txt

# POWER BY UNIT
# $(call power_units,WINDOW VCD,WINDOW REPORT,UNIT TABLE,UNITS FILE,LOG)
power_units = $(POWER_ENV) POWER_VCD=$(1) POWER_WINDOW_REPORT=$(2) POWER_UNIT_TABLE=$(3) POWER_UNITS=$(4) \
  openroad -exit -no_init scripts/power_units.tcl > $(5) 2>&1

.PHONY: power-units power-units-fails
.SECONDARY: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).rpt)

$(POWER_BUILD)/units_%.txt: $(POWER_BUILD)/%_window.vcd $(POWER_BUILD)/%.rpt $(POWER_BUILD)/route.spef \
  scripts/power_units.tcl scripts/power_units.map
	$(call power_units,$<,$(POWER_BUILD)/$*.rpt,scripts/power_units.map,$@,$(POWER_BUILD)/units_$*.log) \
	  || { grep "^POWER" $(POWER_BUILD)/units_$*.log || tail -20 $(POWER_BUILD)/units_$*.log; rm -f $@; false; }

power-units: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/units_$(window).txt)
	grep -H "^POWER-UNITS" $^

# A table without the FFT's line and with the sequencer's twice leaves the FFT's cells in no unit and
# the sequencer's in two, so the units miss the total. Held to the full-search report, the idle
# window misses that report's total.
power-units-fails: $(POWER_BUILD)/idle_window.vcd $(POWER_BUILD)/idle.rpt $(POWER_BUILD)/search.rpt \
  $(POWER_BUILD)/route.spef scripts/power_units.tcl scripts/power_units.map
	mkdir -p $(POWER_CASES)
	grep -v "^fft " scripts/power_units.map > $(POWER_CASES)/units_broken.map
	grep "^sequencer " scripts/power_units.map | sed 's/^sequencer /sequencer_again /' >> $(POWER_CASES)/units_broken.map
	$(call power_units,$<,$(POWER_BUILD)/idle.rpt,$(POWER_CASES)/units_broken.map,$(POWER_CASES)/units_broken.txt,$(POWER_CASES)/units_broken.log); \
	  test $$? -eq 1
	grep "POWER-UNITS FAIL: [0-9]* instances in no unit, such as u_core\.u_fft\." $(POWER_CASES)/units_broken.log
	grep "POWER-UNITS FAIL: [0-9]* instances in two units or more, such as u_core\.u_sequencer\." $(POWER_CASES)/units_broken.log
	grep "POWER-UNITS FAIL: units add up to" $(POWER_CASES)/units_broken.log
	$(call power_units,$<,$(POWER_BUILD)/search.rpt,scripts/power_units.map,$(POWER_CASES)/units_foreign.txt,$(POWER_CASES)/units_foreign.log); \
	  test $$? -eq 1
	grep "POWER-UNITS FAIL: the total of $(POWER_BUILD)/search.rpt is" $(POWER_CASES)/units_foreign.log

include tools/power.mk
