BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_NETLIST ?= $(BUILD)/synth/synth.v
GATING_NETLIST ?= $(BUILD)/5_place.def
CHECK_LIBS = $(foreach lib,sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C \
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C,\
  --liberty $(PLATFORM_DIR)/lib/$(lib).lib)
gating_share = python3 scripts/gating_share.py $(1) $(CHECK_LIBS)
ROOT_GATES = u_core.u_clocks.u_gate_peak.u_cell,u_core.u_clocks.u_gate_psum.u_cell,u_core.u_clocks.u_gate_fft.u_cell

.PHONY: gating-share gating-share-fails

# CLOCK GATING
gating-share: $(GATING_NETLIST)
	$(call gating_share,$<)

# Exit 1 is a missed target and 2 a check that could not run, so only 1 counts here. The first
# copy has three root gates in series, and the second has the FFT gate bypassed.
gating-share-fails: $(SYNTH_NETLIST)
	mkdir -p $(CHECKS_BUILD)/cases && rm -f $(CHECKS_BUILD)/cases/gates_stacked.log $(CHECKS_BUILD)/cases/fft_ungated.log
	python3 scripts/break_netlist.py $< $(CHECKS_BUILD)/cases/gates_stacked.v --stack-gates $(ROOT_GATES)
	$(call gating_share,$(CHECKS_BUILD)/cases/gates_stacked.v) > $(CHECKS_BUILD)/cases/gates_stacked.log; \
	  test $$? -eq 1
	grep "GATING FAIL: .* behind more than 2 gates" $(CHECKS_BUILD)/cases/gates_stacked.log
	python3 scripts/break_netlist.py $< $(CHECKS_BUILD)/cases/fft_ungated.v --bypass-gate u_core.u_clocks.u_gate_fft.u_cell
	$(call gating_share,$(CHECKS_BUILD)/cases/fft_ungated.v) > $(CHECKS_BUILD)/cases/fft_ungated.log; \
	  test $$? -eq 1
	grep "ungated flops by unit: .*u_core.u_fft [0-9]" $(CHECKS_BUILD)/cases/fft_ungated.log
	grep "GATING FAIL: .* of flops gated, below" $(CHECKS_BUILD)/cases/fft_ungated.log

include tools/checks.mk
