# RELEASE 2.2
# The flip point as a functional ECO on release 2.1's final layout (routed, hold ECO, pad
# straps). The patched RTL is synthesized on its own; the ECO copies the fan-in of the new
# registers from that netlist into a copy of the layout and patches the read multiplexer, the ID
# constant and the PRN check by gates of its own. Targets here need LANES=16 FFT_BANKED=1.
# The Makefile no longer includes this file, since the banked grade is now laid out afresh from
# the patched sources. It runs as released at commit 8e2f1a6.
FLIP := build/eco_flip
FLIP_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLIP_DESIGN)'))['files']))")
FLIP_LIBS := $(foreach lib,sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C \
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C,\
  $(PLATFORM_DIR)/lib/$(lib).lib)
FLIP_START := $(BUILD_16)/straps/9_straps
FLIP_REBUILT := u_core.u_psum.fft_negate u_core.u_ring.ring_refused
flip_stamp = $(FLIP)/stamps/$(1).$(2).sha
FLIP_RTL_KEY := $(call key,flip_rtl,$(sort $(wildcard rtl/*.sv)) eco/flip_rtl.patch)
FLIP_SYNTH_KEY := $(call key,$(FLIP_RTL_KEY) $(THREADS) $(CORE_PERIOD) $(SYNTH_DEFINES),tools/synth.tcl $(FLIP_DESIGN))
FLIP_ECO_KEY := $(call key,$(FLIP_SYNTH_KEY) $(STRAPS_KEY) $(FLIP_REBUILT),$(FLOW_COMMON) flow/scenes.tcl \
  flow/corners.tcl flow/extract.tcl eco/flip_plan.py scripts/netlist.py eco/flip.tcl eco/flip_repair.tcl)
FLIP_GDS_KEY := $(call key,$(FLIP_ECO_KEY),flow/gds.py flow/fill.py flow/metal_fill.py)

.PHONY: flip-synth flip-eco flip-gds flip-equiv flip-equiv-run flip-signoff flip-signoff-runs flip-check-grade picture-flip

flip-check-grade:
	test "$(GRADE_16)" = lanes16_lp -a "$(LANES)" = 16

# SYNTHESIS OF THE PATCHED RTL
# Keyed on the RTL and its patch alone, so that a change of the bench's patch leaves the layout.
flip-synth: $(call flip_stamp,synth,$(FLIP_SYNTH_KEY))
$(call flip_stamp,synth,$(FLIP_SYNTH_KEY)): | $(FLIP_SRC_STAMP) flip-check-grade
	rm -rf $(FLIP)/synth && mkdir -p $(FLIP)/synth $(FLIP)/stamps
	$(call synthesize,$(FLIP)/synth,$(CORE_PERIOD),$(FLIP_RTL_FILES))
	rm -f $(FLIP)/stamps/synth.*.sha && echo $(FLIP_SYNTH_KEY) > $@

# ECO
# The plan is written from the patched netlist and the start layout's DEF; the edit, placement
# and routing run on a copy of the database; hold is then repaired on the ECO's own extraction.
flip-eco: $(call flip_stamp,eco,$(FLIP_ECO_KEY))
$(call flip_stamp,eco,$(FLIP_ECO_KEY)): $(call flip_stamp,synth,$(FLIP_SYNTH_KEY)) $(call straps_stamp,straps,$(STRAPS_KEY))
	rm -rf $(FLIP)/eco $(FLIP)/reports $(FLIP)/repair $(FLIP)/9_flip* && mkdir -p $(FLIP)/reports $(FLIP)/repair
	python3 eco/flip_plan.py --new $(FLIP)/synth/synth.v --start $(FLIP_START).def \
	  --chains $(BUILD_16)/reports/scan_chains.rpt --liberty $(FLIP_LIBS) --rebuild $(FLIP_REBUILT) \
	  --tcl $(FLIP)/plan.tcl --chains-out $(FLIP)/reports/scan_chains.rpt --report $(FLIP)/plan.txt \
	  > $(FLIP)/plan.log || { cat $(FLIP)/plan.log; false; }
	grep -v '^clock:' $(FLIP)/plan.log
	cp $(FLIP_START).odb $(FLIP)/release_2_1.odb
	FLIP_START=$(FLIP)/release_2_1.odb FLIP_PLAN=$(FLIP)/plan.tcl FLIP_OUTPUT=$(FLIP) \
	  $(call layout,eco/flip.tcl,$(FLIP)/flip.log) || { tail -20 $(FLIP)/flip.log; false; }
	grep '^flip:' $(FLIP)/flip.log
	$(call extract,$(FLIP)/9_flip_routed.def,$(FLIP)/repair/routed.spef,$(FLIP)/repair/extract.log)
	FLIP_OUTPUT=$(FLIP) $(call layout,eco/flip_repair.tcl,$(FLIP)/repair.log) || { tail -20 $(FLIP)/repair.log; false; }
	grep '^flip repair:' $(FLIP)/repair.log
	cat $(FLIP)/reports/repair_before.rpt $(FLIP)/reports/repair_after_estimate.rpt
	rm -f $(FLIP)/release_2_1.odb $(FLIP)/stamps/eco.*.sha && echo $(FLIP_ECO_KEY) > $@

# GDS
# Streamed, sealed and filled as release 2.1's strapped layout is.
flip-gds: $(call flip_stamp,gds,$(FLIP_GDS_KEY))
$(call flip_stamp,gds,$(FLIP_GDS_KEY)): $(call flip_stamp,eco,$(FLIP_ECO_KEY))
	$(call gds_stream,$(FLIP)/9_flip.def,$(abspath $(FLIP))/gds,$(FLIP)/9_final.gds)
	rm -f $(FLIP)/stamps/gds.*.sha && echo $(FLIP_GDS_KEY) > $@

# SIGN-OFF
# The whole run, the checks on its parasitics and the views, then the release run.
flip-signoff: flip-gds
	signoff run $(FLIP_CONFIG) --out build/signoff/lanes16_flip/full -j $(THREADS)

flip-signoff-runs: flip-signoff
	$(MAKE) flip-checks-timing
	signoff run $(FLIP_CONFIG) --release --out build/signoff/lanes16_flip/release -j $(THREADS)

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the patched synthesis's hints.
flip-equiv: flip-eco
	$(MAKE) flip-equiv-run

flip-equiv-run: BUILD = $(FLIP)
flip-equiv-run: RTL_FILES = $(FLIP_RTL_FILES)
flip-equiv-run:
	$(call equivalence,$(FLIP)/9_flip.v)

# OWN CHECKS OF RELEASE 2.2
# Release 2.1's checks on the ECO's layout, each in its own folder under build/eco_flip, with
# the whole sign-off run's parasitics where a check times the layout.
FLIP_CHECKS := $(FLIP)/checks
FLIP_PARASITICS := build/signoff/lanes16_flip/full/parasitics
FLIP_POWER := $(FLIP)/power
FLIP_HANDOFF := build/handoff_lanes16_flip
FLIP_POWER_NEAR := 49.45 1.0
# The strapped layout's variables are set only where a target reads them, since a prerequisite
# that writes release 2.1's straps would otherwise write them over the ECO's layout.
flip_make = $(MAKE) LANES=16 FFT_BANKED=1 \
  SIGNOFF_PARASITICS=$(FLIP_PARASITICS) CHECKS_BUILD=$(FLIP_CHECKS) CLOCK_TREE_OUT=$(FLIP_CHECKS) \
  ROUTED_DEF=$(FLIP)/9_flip.def ROUTED_NETLIST=$(FLIP)/9_flip.v POWER_BUILD=$(FLIP_POWER) POWER_VERSION=2 \
  HANDOFF_DIR=$(FLIP_HANDOFF) HANDOFF_PROBE=build/handoff_probe_lanes16_flip HANDOFF_LAYOUT=$(FLIP)/9_flip \
  HANDOFF_GDS=$(FLIP)/9_final.gds SIGNOFF_CONFIG=$(FLIP_CONFIG)

.PHONY: flip-checks flip-checks-layout flip-checks-timing flip-ir flip-unbonded flip-handoff

# Checks that need the layout alone. The gating share reads the netlist, since the strapped DEF
# keeps the clock ports' nets among its special nets.
flip-checks-layout: flip-gds
	$(flip_make) gating-share GATING_NETLIST=$(FLIP)/9_flip.v
	$(flip_make) scan-shift PLACED_NETLIST=$(FLIP)/9_flip.v CHAIN_REPORT=$(FLIP)/reports/scan_chains.rpt
	$(flip_make) reset-x SYNTH_NETLIST=$(FLIP)/9_flip.v
	$(flip_make) power-ratio power-near power-near-fails sram-idle hold-area power-units POWER_NEAR="$(FLIP_POWER_NEAR)"
	$(flip_make) flip-ir flip-unbonded
	$(MAKE) LANES=16 FFT_BANKED=1 gds pad-straps-gds
	$(flip_make) antenna-strict ANTENNA_GDS=$(FLIP)/9_final.gds ANTENNA_DIR=$(FLIP_CHECKS)/antenna_strict

# Checks on the whole sign-off run's parasitics, and the views.
flip-checks-timing:
	$(flip_make) clock-tree-signoff scan-enable-arrival STRAPS_DB=$(FLIP)/9_flip
	$(flip_make) flip-handoff

flip-checks: flip-checks-layout flip-checks-timing

# DROP
# At 1.25 times full-search power from every pad pair and with each pair unbonded, and the pad
# straps, on the ECO's layout.
FLIP_IR := $(FLIP_CHECKS)/ir
flip-ir: $(IR_POWER)
	rm -rf $(FLIP_IR) && mkdir -p $(FLIP_IR)/all
	$(call ir_scaled,$(FLIP_IR)/all,,$(FLIP)/9_flip.def); status=$$?; \
	  grep "^power:\|^IR-SCALED" $(FLIP_IR)/all/ir_scaled.log; exit $$status
	$(call pad_straps_check,$(FLIP)/9_flip.def,$(FLIP_IR)/pad_straps_check.log); status=$$?; \
	  grep "^PAD-STRAPS" $(FLIP_IR)/pad_straps_check.log; exit $$status

flip-unbonded: $(IR_POWER)
	$(foreach pair,$(SUPPLY_PAIRS),mkdir -p $(FLIP_IR)/unbonded/$(pair) && \
	  $(call ir_scaled,$(FLIP_IR)/unbonded/$(pair),$(call other_pads,$(pair)),$(FLIP)/9_flip.def)$(newline))
	grep -H "^power: .* worst drop\|^IR-SCALED" $(foreach pair,$(SUPPLY_PAIRS),$(FLIP_IR)/unbonded/$(pair)/ir_scaled.log)

# VIEWS
# The views of release 2.2, their read-back, its pinout against the released table, the views
# check's failing cases on copies of them, and the power and drop reports.
flip-handoff:
	$(MAKE) handoff handoff-budgets pinout-grades handoff-fails
	rm -rf $(FLIP_HANDOFF)/reports && mkdir -p $(FLIP_HANDOFF)/reports/power $(FLIP_HANDOFF)/reports/ir
	$(foreach run,search capture idle,cp $(FLIP_POWER)/$(run).rpt $(FLIP_POWER)/units_$(run).txt $(FLIP_HANDOFF)/reports/power/$(newline))
	cp $(FLIP_POWER)/power_ratio.txt $(FLIP_POWER)/sram_idle.txt $(FLIP_HANDOFF)/reports/power/
	cp $(FLIP_IR)/all/VDD.rpt $(FLIP_IR)/all/VSS.rpt $(FLIP_IR)/all/ir_scaled.log $(FLIP_HANDOFF)/reports/ir/
	$(foreach pair,$(SUPPLY_PAIRS),cp $(FLIP_IR)/unbonded/$(pair)/ir_scaled.log $(FLIP_HANDOFF)/reports/ir/unbonded_$(pair).log$(newline))
	cp build/handoff_probe_lanes16_flip/pinout.rst $(FLIP_HANDOFF)/pinout.rst

# PICTURE
# The ECO's layout with its new cells in red.
picture-flip: flip-eco
	mkdir -p doc/images
	python3 eco/flip_picture.py $(FLIP)/9_flip.def --start $(FLIP_START).def --lef-dir $(PLATFORM_DIR)/lef \
	  --ppm $(FLIP)/flip_cells.ppm
	magick $(FLIP)/flip_cells.ppm -colors 64 doc/images/lanes16_flip_cells.png
