HANDOFF_DIR := build/handoff
HANDOFF_PROBE := build/handoff_probe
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
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) FLOW_BUILD=$(BUILD) TMPDIR=/tmp \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_LAYOUT).odb
LABEL_LAYER = $(shell awk '$$1 == "NAME" && $$2 == "TopMetal2/PIN" {print $$3 "/" $$4}' $(PLATFORM_DIR)/sg13g2.map)

check_handoff = python3 scripts/check_handoff.py $(1) --top $(TOP) --corners $(HANDOFF_CORNERS) \
  --modes $(HANDOFF_MODE_NAMES) \
  --liberty-sdc $(HANDOFF_MODE)_liberty.sdc --pads $(HANDOFF_PADS) --signals $(HANDOFF_SIGNALS) \
  --pin-layer TopMetal2 --label-layer $(LABEL_LAYER) --bond-pad bondpad_70x70
pinout_table = python3 scripts/pinout.py $(1) --bond-pad bondpad_70x70 --bond-lef $(BOND_PAD_LEF) \
  --pads $(HANDOFF_PADS) --output $(2)

.PHONY: handoff handoff-fails handoff-budgets pinout pinout-fails

# VIEWS
# Every view of the die, from the routed database and the GDS, which must be built first. The
# Liberty views are timed from the functional constraints without set_driving_cell, which the
# model would count into every arc, and each corner is written in a session of its own.
handoff: $(HANDOFF_LAYOUT).odb $(HANDOFF_GDS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds
	HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_RC='$(subst :, ,$(HANDOFF_RC))' $(HANDOFF_ENV) \
	  $(call timing_script,flow/handoff.tcl,$(HANDOFF_DIR)/logs/handoff.log) \
	  || { tail -20 $(HANDOFF_DIR)/logs/handoff.log; false; }
	python3 scripts/abstract_pins.py $(HANDOFF_DIR)/logs/abstract.lef > $(HANDOFF_DIR)/$(TOP).lef
	grep -v '^set_driving_cell ' $(HANDOFF_DIR)/$(HANDOFF_MODE).sdc > $(HANDOFF_DIR)/$(HANDOFF_MODE)_liberty.sdc
	! grep -q set_driving_cell $(HANDOFF_DIR)/$(HANDOFF_MODE)_liberty.sdc
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_MODE)_liberty.sdc \
	  $(HANDOFF_ENV) $(call timing_script,flow/handoff_timing.tcl,$(HANDOFF_DIR)/logs/timing_$(corner).log) \
	  || { tail -20 $(HANDOFF_DIR)/logs/timing_$(corner).log; false; }$(newline))
	$(call check_handoff,$(HANDOFF_DIR))

# The check must fail on a netlist without ring_latch, on an empty SPEF and on a missing LEF.
# The copies are hard links, so each changed view is removed before it is written.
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

# BUDGETS
# Each corner's view read back in a top of its own, against flat timing of the routed design
# with that corner's libraries and parasitics, one corner a session. Pins inside the die are
# left out of the top's constraints. The last run of a corner reads the view without the
# derates, to show which of its arcs already hold them.
BUDGET_DIR = $(HANDOFF_PROBE)/budgets
BUDGET_PORTS = ring_in ring_latch sample_i[0] sample_i[1] sample_q[0] sample_q[1] capture_trigger \
  ring_out done frontend_enable
BUDGET_RUNS = flat_board flat view view_underated
budget_run = BUDGET_CORNER=$(1) BUDGET_VIEW=$(2) BUDGET_SDC=$(3) BUDGET_REPORT=$(BUDGET_DIR)/$(1)_$(4).tsv \
  BUDGET_PORTS='$(BUDGET_PORTS)' BUDGET_DB=$(HANDOFF_LAYOUT).odb BUDGET_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef \
  BUDGET_NETLIST=$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_ENV) \
  $(call timing_script,flow/handoff_budgets.tcl,$(BUDGET_DIR)/$(1)_$(4).log) || { tail -20 $(BUDGET_DIR)/$(1)_$(4).log; false; }

define budget_corner
$(call budget_run,$(1),,$(HANDOFF_DIR)/$(HANDOFF_MODE).sdc,flat_board)
$(call budget_run,$(1),,$(HANDOFF_DIR)/$(HANDOFF_MODE)_liberty.sdc,flat)
$(call budget_run,$(1),$(HANDOFF_DIR)/$(TOP)_$(1).lib,$(BUDGET_DIR)/top.sdc,view)
$(call budget_run,$(1),$(HANDOFF_DIR)/$(TOP)_$(1).lib,$(BUDGET_DIR)/top_underated.sdc,view_underated)
python3 scripts/budget_table.py $(foreach run,$(BUDGET_RUNS),$(BUDGET_DIR)/$(1)_$(run).tsv) > $(BUDGET_DIR)/$(1).rst
endef

handoff-budgets: handoff
	rm -rf $(BUDGET_DIR) && mkdir -p $(BUDGET_DIR)
	grep -v -e 'get_pins' -e 'get_cells' -e 'get_nets' $(HANDOFF_DIR)/$(HANDOFF_MODE)_liberty.sdc > $(BUDGET_DIR)/top.sdc
	grep -v '^set_timing_derate ' $(BUDGET_DIR)/top.sdc > $(BUDGET_DIR)/top_underated.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call budget_corner,$(corner))$(newline))
	cat $(foreach corner,$(HANDOFF_CORNERS),$(BUDGET_DIR)/$(corner).rst) > $(BUDGET_DIR)/budgets.rst
	cat $(BUDGET_DIR)/budgets.rst

# PINOUT
pinout: $(HANDOFF_LAYOUT).def
	$(call pinout_table,$<,doc/pinout.rst)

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
