HANDOFF_DIR ?= build/handoff
HANDOFF_PROBE ?= build/handoff_probe
HANDOFF_THREADS ?= 4
HANDOFF_MODE := func
HANDOFF_PADS := 52
HANDOFF_SIGNALS := 32
HANDOFF_LAYOUT ?= $(BUILD)/8_eco
HANDOFF_GDS ?= $(BUILD)/8_final.gds
BOND_PAD_LEF = $(PLATFORM_DIR)/lef/bondpad_70x70.lef

# Capacitance scale of each corner, as in the C_UNIT lines of the sign-off's parasitics.
HANDOFF_RC := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88
HANDOFF_CORNERS := $(foreach pair,$(HANDOFF_RC),$(firstword $(subst :, ,$(pair))))

# Each mode's SDC files, as the sign-off's configuration lists them, in a Tcl dict.
signoff_modes = $(shell python3 -c "import tomllib; \
  includes = lambda data: [data['include']] if isinstance(data.get('include'), str) else data.get('include', []); \
  load = lambda data: [mode for path in includes(data) for mode in load(tomllib.load(open(path, 'rb')))] + data.get('mode', []); \
  [print($(1)) for mode in load(tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb')))]")
HANDOFF_MODES = $(call signoff_modes,'%s {%s}' % (mode['name']$(comma) ' '.join(mode['sdc'])))
HANDOFF_MODE_NAMES = $(call signoff_modes,mode['name'])

# Liberty views by mode and corner. Those of HANDOFF_MODE keep the names of release 1.1, which
# wrote that mode alone. Setup arcs that the SDC bounds with -ignore_clock_latency are taken
# from a second model with ideal clocks, because the model writer takes the clock's arrival at
# the register off them. Release 1.1 kept them as written (HANDOFF_IDEAL_ARCS=0).
HANDOFF_LIBERTY_MODES ?= $(HANDOFF_MODE_NAMES)
HANDOFF_IDEAL_ARCS ?= 1
liberty_name = $(TOP)_$(if $(filter $(HANDOFF_MODE),$(1)),,$(1)_)$(2)

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) FLOW_BUILD=$(BUILD) TMPDIR=/tmp \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_LAYOUT).odb
LABEL_LAYER = $(shell awk '$$1 == "NAME" && $$2 == "TopMetal2/PIN" {print $$3 "/" $$4}' $(PLATFORM_DIR)/sg13g2.map)

check_handoff = python3 scripts/check_handoff.py $(1) --top $(TOP) --corners $(HANDOFF_CORNERS) \
  --modes $(HANDOFF_MODE_NAMES) --liberty-modes $(HANDOFF_LIBERTY_MODES) --unnamed-mode $(HANDOFF_MODE) \
  --pads $(HANDOFF_PADS) --signals $(HANDOFF_SIGNALS) \
  --pin-layer TopMetal2 --label-layer $(LABEL_LAYER) --bond-pad bondpad_70x70
pinout_table = python3 scripts/pinout.py $(1) --bond-pad bondpad_70x70 --bond-lef $(BOND_PAD_LEF) \
  --pads $(HANDOFF_PADS) --output $(2)

.PHONY: handoff handoff-fails handoff-budgets handoff-budgets-fails pinout pinout-fails pinout-grades pinout-grades-fails handoff-reports

# VIEWS
# Every view of the die, from the routed database and the GDS, which must be built first. The
# Liberty views are timed from each mode's constraints without set_driving_cell, which the
# model would count into every arc, and each corner and mode is written in a session of its own.
define liberty_view
HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)_liberty.sdc HANDOFF_LIBRARY=$(call liberty_name,$(1),$(2)) \
  HANDOFF_VIEW=$(HANDOFF_DIR)/$(call liberty_name,$(1),$(2)).lib \
  HANDOFF_IDEAL_VIEW=$(if $(filter 1,$(HANDOFF_IDEAL_ARCS)),$(HANDOFF_DIR)/logs/$(call liberty_name,$(1),$(2))_ideal.lib) \
  $(HANDOFF_ENV) $(call timing_script,flow/handoff_timing.tcl,$(HANDOFF_DIR)/logs/timing_$(1)_$(2).log) \
  || { tail -20 $(HANDOFF_DIR)/logs/timing_$(1)_$(2).log; false; }
$(if $(filter 1,$(HANDOFF_IDEAL_ARCS)),python3 scripts/ideal_clock_arcs.py $(HANDOFF_DIR)/$(call liberty_name,$(1),$(2)).lib \
  $(HANDOFF_DIR)/logs/$(call liberty_name,$(1),$(2))_ideal.lib --sdc $(HANDOFF_DIR)/$(1)_liberty.sdc \
  > $(HANDOFF_DIR)/logs/ideal_arcs_$(1)_$(2).log; status=$$?; cat $(HANDOFF_DIR)/logs/ideal_arcs_$(1)_$(2).log; \
  test $$status -eq 0)
endef

handoff: $(HANDOFF_LAYOUT).odb $(HANDOFF_GDS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds
	HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_RC='$(subst :, ,$(HANDOFF_RC))' $(HANDOFF_ENV) \
	  $(call timing_script,flow/handoff.tcl,$(HANDOFF_DIR)/logs/handoff.log) \
	  || { tail -20 $(HANDOFF_DIR)/logs/handoff.log; false; }
	python3 scripts/abstract_pins.py $(HANDOFF_DIR)/logs/abstract.lef > $(HANDOFF_DIR)/$(TOP).lef
	$(foreach mode,$(HANDOFF_LIBERTY_MODES),grep -v '^set_driving_cell ' $(HANDOFF_DIR)/$(mode).sdc \
	  > $(HANDOFF_DIR)/$(mode)_liberty.sdc && ! grep -q set_driving_cell $(HANDOFF_DIR)/$(mode)_liberty.sdc$(newline))
	$(foreach mode,$(HANDOFF_LIBERTY_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call liberty_view,$(mode),$(corner))$(newline)))
	$(call check_handoff,$(HANDOFF_DIR))

# The check must fail on a netlist without ring_latch, on an empty SPEF, on a missing LEF, on a
# missing view of a test mode and on a view of the wrong mode. The copies are hard links, so
# each changed view is removed before it is written.
HANDOFF_CASES = $(HANDOFF_PROBE)/cases
handoff-fails: handoff
	rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	cp -al $(HANDOFF_DIR) $(HANDOFF_CASES)/port_removed
	rm $(HANDOFF_CASES)/port_removed/$(TOP).v
	sed -e '/^    ring_latch,$$/d' -e '/^ input ring_latch;$$/d' $(HANDOFF_DIR)/$(TOP).v \
	  > $(HANDOFF_CASES)/port_removed/$(TOP).v
	$(call check_handoff,$(HANDOFF_CASES)/port_removed) > $(HANDOFF_CASES)/port_removed.log; test $$? -eq 1
	grep "HANDOFF FAIL: $(TOP).v: lacks signal port ring_latch" $(HANDOFF_CASES)/port_removed.log
	test $$(grep -c "HANDOFF FAIL" $(HANDOFF_CASES)/port_removed.log) -eq 1
	cp -al $(HANDOFF_DIR) $(HANDOFF_CASES)/empty
	rm $(HANDOFF_CASES)/empty/$(TOP)_typ_1p20V_25C.spef && touch $(HANDOFF_CASES)/empty/$(TOP)_typ_1p20V_25C.spef
	$(call check_handoff,$(HANDOFF_CASES)/empty) > $(HANDOFF_CASES)/empty.log; test $$? -eq 1
	grep "HANDOFF FAIL: empty view: .*/$(TOP)_typ_1p20V_25C.spef" $(HANDOFF_CASES)/empty.log
	cp -al $(HANDOFF_DIR) $(HANDOFF_CASES)/missing
	rm $(HANDOFF_CASES)/missing/$(TOP).lef
	$(call check_handoff,$(HANDOFF_CASES)/missing) > $(HANDOFF_CASES)/missing.log; test $$? -eq 1
	grep "HANDOFF FAIL: missing view: .*/$(TOP).lef" $(HANDOFF_CASES)/missing.log
	cp -al $(HANDOFF_DIR) $(HANDOFF_CASES)/mode_missing
	rm $(HANDOFF_CASES)/mode_missing/$(TOP)_capture_fast_1p32V_m40C.lib
	$(call check_handoff,$(HANDOFF_CASES)/mode_missing) > $(HANDOFF_CASES)/mode_missing.log; test $$? -eq 1
	grep "HANDOFF FAIL: missing view: .*/$(TOP)_capture_fast_1p32V_m40C.lib" $(HANDOFF_CASES)/mode_missing.log
	cp -al $(HANDOFF_DIR) $(HANDOFF_CASES)/mode_swapped
	rm $(HANDOFF_CASES)/mode_swapped/$(TOP)_capture_slow_1p08V_125C.lib
	cp $(HANDOFF_DIR)/$(TOP)_shift_slow_1p08V_125C.lib $(HANDOFF_CASES)/mode_swapped/$(TOP)_capture_slow_1p08V_125C.lib
	$(call check_handoff,$(HANDOFF_CASES)/mode_swapped) > $(HANDOFF_CASES)/mode_swapped.log; test $$? -eq 1
	grep "HANDOFF FAIL: $(TOP)_capture_slow_1p08V_125C.lib: library $(TOP)_shift_slow_1p08V_125C, not" \
	  $(HANDOFF_CASES)/mode_swapped.log
	test $$(grep -c "HANDOFF FAIL" $(HANDOFF_CASES)/mode_swapped.log) -eq 1

# BUDGETS
# Each view read back in a top of its own, against flat timing of the routed design with that
# corner's libraries and parasitics and that mode's constraints, one mode and corner a session.
# Every signal port is compared but the mode's clocks. Pins inside the die are left out of the
# top's constraints. The last run reads the view without the derates, to show which of its arcs
# already hold them. A port's worst path that ends unclocked, at a pin that case analysis cuts
# off, is named and the port judged on its clocked paths (scripts/budget_table.py).
BUDGET_DIR = $(HANDOFF_PROBE)/budgets
BUDGET_TOLERANCE := 0.010
budget_run = BUDGET_MODE=$(3) BUDGET_CORNER=$(4) BUDGET_VIEW=$(5) BUDGET_LIBRARY=$(call liberty_name,$(3),$(4)) \
  BUDGET_SDC=$(6) BUDGET_REPORT=$(2)/$(3)_$(4)_$(7).tsv BUDGET_DB=$(HANDOFF_LAYOUT).odb \
  BUDGET_SPEF=$(1)/$(TOP)_$(4).spef BUDGET_NETLIST=$(1)/$(TOP).v $(HANDOFF_ENV) \
  $(call timing_script,flow/handoff_budgets.tcl,$(2)/$(3)_$(4)_$(7).log) || { tail -20 $(2)/$(3)_$(4)_$(7).log; false; }
budget_table = python3 scripts/budget_table.py $(1) --modes $(2) --corners $(HANDOFF_CORNERS) --tolerance $(BUDGET_TOLERANCE)

# $(call budget_mode,VIEWS,RUNS,MODE)
define budget_mode
grep -v -e 'get_pins' -e 'get_cells' -e 'get_nets' $(1)/$(3)_liberty.sdc > $(2)/$(3)_top.sdc
grep -v '^set_timing_derate ' $(2)/$(3)_top.sdc > $(2)/$(3)_top_underated.sdc
$(foreach corner,$(HANDOFF_CORNERS),$(call budget_run,$(1),$(2),$(3),$(corner),,$(1)/$(3).sdc,flat_board)
$(call budget_run,$(1),$(2),$(3),$(corner),,$(1)/$(3)_liberty.sdc,flat)
$(call budget_run,$(1),$(2),$(3),$(corner),$(1)/$(call liberty_name,$(3),$(corner)).lib,$(2)/$(3)_top.sdc,view)
$(call budget_run,$(1),$(2),$(3),$(corner),$(1)/$(call liberty_name,$(3),$(corner)).lib,$(2)/$(3)_top_underated.sdc,view_underated)
)
endef

handoff-budgets: handoff
	rm -rf $(BUDGET_DIR) && mkdir -p $(BUDGET_DIR)
	$(foreach mode,$(HANDOFF_LIBERTY_MODES),$(call budget_mode,$(HANDOFF_DIR),$(BUDGET_DIR),$(mode))$(newline))
	$(call budget_table,$(BUDGET_DIR),$(HANDOFF_LIBERTY_MODES)) > $(BUDGET_DIR)/budgets.rst; status=$$?; \
	  cat $(BUDGET_DIR)/budgets.rst; exit $$status

# Release 1.1's writer: Liberty views of the func mode alone, with the arcs as the model wrote
# them. Read back, its capture_trigger setup arc must fail. A missing run and a cut line must
# stop the table as unreadable (exit 2).
HANDOFF_RELEASE_1_1 = HANDOFF_LIBERTY_MODES=$(HANDOFF_MODE) HANDOFF_IDEAL_ARCS=0
BUDGET_CASES = $(HANDOFF_PROBE)/budget_cases
handoff-budgets-fails: $(HANDOFF_LAYOUT).odb $(HANDOFF_GDS)
	$(MAKE) handoff HANDOFF_DIR=$(BUDGET_CASES)/views $(HANDOFF_RELEASE_1_1)
	rm -rf $(BUDGET_CASES)/runs && mkdir -p $(BUDGET_CASES)/runs
	$(call budget_mode,$(BUDGET_CASES)/views,$(BUDGET_CASES)/runs,$(HANDOFF_MODE))
	$(call budget_table,$(BUDGET_CASES)/runs,$(HANDOFF_MODE)) > $(BUDGET_CASES)/release_1_1.rst; test $$? -eq 1
	grep "BUDGETS FAIL: capture_trigger input setup $(HANDOFF_MODE) slow_1p08V_125C: view optimistic by [0-9.]* ns" \
	  $(BUDGET_CASES)/release_1_1.rst
	rm -rf $(BUDGET_CASES)/run_missing $(BUDGET_CASES)/line_cut
	cp -r $(BUDGET_CASES)/runs $(BUDGET_CASES)/run_missing
	rm $(BUDGET_CASES)/run_missing/$(HANDOFF_MODE)_typ_1p20V_25C_view.tsv
	$(call budget_table,$(BUDGET_CASES)/run_missing,$(HANDOFF_MODE)) > $(BUDGET_CASES)/run_missing.log; test $$? -eq 2
	grep "BUDGETS ERROR: .*$(HANDOFF_MODE)_typ_1p20V_25C_view.tsv" $(BUDGET_CASES)/run_missing.log
	cp -r $(BUDGET_CASES)/runs $(BUDGET_CASES)/line_cut
	sed -i '3s/\t[^\t]*$$//' $(BUDGET_CASES)/line_cut/$(HANDOFF_MODE)_fast_1p32V_m40C_flat.tsv
	$(call budget_table,$(BUDGET_CASES)/line_cut,$(HANDOFF_MODE)) > $(BUDGET_CASES)/line_cut.log; test $$? -eq 2
	grep "BUDGETS ERROR: .*$(HANDOFF_MODE)_fast_1p32V_m40C_flat.tsv: unparsed line" $(BUDGET_CASES)/line_cut.log
	rm -rf $(BUDGET_CASES)/unclocked && cp -r $(BUDGET_CASES)/runs $(BUDGET_CASES)/unclocked
	awk -F'\t' -v OFS='\t' '$$3 == "rst_n" && $$5 == "max" { if ($$6 == "-") $$9 = "-"; else { $$7 = "-"; $$8 = "-"; $$9 = "-" } } 1' \
	  $(BUDGET_CASES)/runs/$(HANDOFF_MODE)_slow_1p08V_125C_flat.tsv > $(BUDGET_CASES)/unclocked/$(HANDOFF_MODE)_slow_1p08V_125C_flat.tsv
	$(call budget_table,$(BUDGET_CASES)/unclocked,$(HANDOFF_MODE)) > $(BUDGET_CASES)/unclocked.log; test $$? -eq 1
	grep "BUDGETS FAIL: rst_n input setup $(HANDOFF_MODE) slow_1p08V_125C: flat timing's path ends unclocked at .*, and no arc can carry it" \
	  $(BUDGET_CASES)/unclocked.log

# PINOUT
pinout: $(HANDOFF_LAYOUT).def
	$(call pinout_table,$<,doc/pinout.rst)

# A grade's pinout, from its own database, must equal the released table.
pinout-grades: $(HANDOFF_LAYOUT).def
	mkdir -p $(HANDOFF_PROBE)
	$(call pinout_table,$<,$(HANDOFF_PROBE)/pinout.rst)
	$(call pinout_same,$(HANDOFF_PROBE)/pinout.rst)

# The first line names the source layout, so the tables are compared from the second on. Two
# pads with their nets swapped must fail.
pinout_same = { tail -n +2 doc/pinout.rst > $(1).released && tail -n +2 $(1) > $(1).body && \
  diff $(1).released $(1).body > $(1).diff && echo "PINOUT SAME: $(1) equals doc/pinout.rst"; }
pinout-grades-fails: pinout-grades
	sed -e 's/^\(2  *south  *\)scan_out\[0\]  /\1core_clk     /' -e 's/^\(1  *south  *\)core_clk     /\1scan_out[0]  /' \
	  $(HANDOFF_PROBE)/pinout.rst > $(HANDOFF_PROBE)/pinout_swapped.rst
	! $(call pinout_same,$(HANDOFF_PROBE)/pinout_swapped.rst)
	test $$(grep -c '^[<>]' $(HANDOFF_PROBE)/pinout_swapped.rst.diff) -eq 4

# The table must not be written from a layout that has lost a bond pad.
PINOUT_CASES = $(HANDOFF_PROBE)/pinout
pinout-fails: $(HANDOFF_LAYOUT).def
	rm -rf $(PINOUT_CASES) && mkdir -p $(PINOUT_CASES)
	grep -v '^ *- IO_BOND_u_pad_ring_in.u_cell ' $< > $(PINOUT_CASES)/no_bond_pad.def
	$(call pinout_table,$(PINOUT_CASES)/no_bond_pad.def,$(PINOUT_CASES)/pinout.rst) > $(PINOUT_CASES)/no_bond_pad.log; \
	  test $$? -eq 1
	grep "PINOUT FAIL: pad u_pad_ring_in.u_cell has no bond pad" $(PINOUT_CASES)/no_bond_pad.log
	grep "PINOUT FAIL: 51 bond pads, not $(HANDOFF_PADS)" $(PINOUT_CASES)/no_bond_pad.log
	test ! -e $(PINOUT_CASES)/pinout.rst

# REPORTS
# The power reports of the three bench runs (full search, capture, armed idle) with their units,
# ratios and SRAM activity, the drop reports at 1.25 times full-search power with every pair and
# with each pair unbonded, and the pinout from the database, copied beside the views once the
# checks that write them have run. A missing report stops the copy.
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
POWER_RUNS := search capture idle
handoff-reports:
	rm -rf $(HANDOFF_REPORTS) && mkdir -p $(HANDOFF_REPORTS)/power $(HANDOFF_REPORTS)/ir
	$(foreach run,$(POWER_RUNS),cp $(POWER_BUILD)/$(run).rpt $(POWER_BUILD)/units_$(run).txt $(HANDOFF_REPORTS)/power/$(newline))
	cp $(POWER_BUILD)/power_ratio.txt $(POWER_BUILD)/sram_idle.txt $(HANDOFF_REPORTS)/power/
	cp $(STRAPS)/ir/VDD.rpt $(STRAPS)/ir/VSS.rpt $(STRAPS)/ir/ir_scaled.log $(STRAPS)/strap_currents.rst $(HANDOFF_REPORTS)/ir/
	$(foreach pair,$(SUPPLY_PAIRS),cp $(STRAPS)/unbonded/$(pair)/ir_scaled.log $(HANDOFF_REPORTS)/ir/unbonded_$(pair).log$(newline))
	cp $(HANDOFF_PROBE)/pinout.rst $(HANDOFF_DIR)/pinout.rst
