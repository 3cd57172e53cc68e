# RELEASE 2.2
# The flip point as a functional ECO on release 2.1's final layout (routed, hold ECO, pad
# straps). The patched RTL is synthesized on its own; the ECO copies the fan-in of the new
# registers from that netlist into a copy of the layout and patches the read multiplexer, the ID
# constant and the PRN check by gates of its own. Targets here need LANES=16 FFT_BANKED=1.
FLIP := build/eco_flip
FLIP_DESIGN := design_lanes16_flip.json
FLIP_CONFIG := signoff/$(TOP)_lanes16_flip.toml
FLIP_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLIP_DESIGN)'))['files']))")
FLIP_LIBS := $(foreach lib,sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C \
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C,\
  $(PLATFORM_DIR)/lib/$(lib).lib)
FLIP_START := $(BUILD_16)/straps/9_straps
FLIP_REBUILT := u_core.u_psum.fft_negate u_core.u_ring.ring_refused
flip_stamp = $(FLIP)/stamps/$(1).$(2).sha
FLIP_SYNTH_KEY := $(call key,$(FLIP_SRC_KEY) $(THREADS) $(CORE_PERIOD) $(SYNTH_DEFINES),tools/synth.tcl $(FLIP_DESIGN))
FLIP_ECO_KEY := $(call key,$(FLIP_SYNTH_KEY) $(STRAPS_KEY) $(FLIP_REBUILT),$(FLOW_COMMON) flow/scenes.tcl \
  flow/corners.tcl flow/extract.tcl eco/flip_plan.py scripts/netlist.py eco/flip.tcl eco/flip_repair.tcl)
FLIP_GDS_KEY := $(call key,$(FLIP_ECO_KEY),flow/gds.py flow/fill.py flow/metal_fill.py)

.PHONY: flip-synth flip-eco flip-gds flip-equiv flip-equiv-run flip-signoff flip-check-grade

flip-check-grade:
	test "$(GRADE_16)" = lanes16_lp -a "$(LANES)" = 16

# SYNTHESIS OF THE PATCHED RTL
flip-synth: $(call flip_stamp,synth,$(FLIP_SYNTH_KEY))
$(call flip_stamp,synth,$(FLIP_SYNTH_KEY)): $(FLIP_SRC_STAMP) | flip-check-grade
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

$(FLIP)/9_flip.def $(FLIP)/9_flip.v: $(call flip_stamp,eco,$(FLIP_ECO_KEY))
	test -e $@

# GDS
# Streamed, sealed and filled as release 2.1's strapped layout is.
flip-gds: $(call flip_stamp,gds,$(FLIP_GDS_KEY))
$(call flip_stamp,gds,$(FLIP_GDS_KEY)): $(call flip_stamp,eco,$(FLIP_ECO_KEY))
	$(call gds_stream,$(FLIP)/9_flip.def,$(abspath $(FLIP))/gds,$(FLIP)/9_final.gds)
	rm -f $(FLIP)/stamps/gds.*.sha && echo $(FLIP_GDS_KEY) > $@

# SIGN-OFF
flip-signoff: flip-gds
	signoff run $(FLIP_CONFIG) --out build/signoff/lanes16_flip/full -j $(THREADS)

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the patched synthesis's hints.
flip-equiv: flip-eco
	$(MAKE) flip-equiv-run

flip-equiv-run: BUILD = $(FLIP)
flip-equiv-run: RTL_FILES = $(FLIP_RTL_FILES)
flip-equiv-run:
	$(call equivalence,$(FLIP)/9_flip.v)
