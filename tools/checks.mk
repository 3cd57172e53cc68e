POPPY ?= poppy
BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
SYNTH_NETLIST ?= $(BUILD)/synth/synth.v
PLACED_NETLIST ?= $(BUILD)/5_place.v
CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
FFT_BANKED_BUILD ?= build/unit/fft_banked
FFT_BANKED_SEEDS ?= 1 2
FFT_BANKED_THREADS ?= 1
SCAN_CHAINS ?= 8
GATE_SIM_SEED ?= 1
GATE_SIM_THREADS ?= 4

.PHONY: reset-x reset-x-fails scan-shift scan-shift-fails fft-banked fft-banked-fails

# GATE-LEVEL SIMULATION
# Four states from an unknown start, with the kit's cell and SRAM models and no specify blocks.
# $(call gate_simulation,FILE_LIST,NETLIST,TOP,LOG,PLUSARGS)
gate_simulation = $(POPPY) sim -f $(1) $(2) --top $(3) --seed $(GATE_SIM_SEED) --threads $(GATE_SIM_THREADS) -nospecify -DFUNCTIONAL $(5) > $(4) 2>&1
chain_lengths = python3 scripts/chain_lengths.py $(CHAIN_REPORT) $(SCAN_CHAINS)
CASES := $(CHECKS_BUILD)/cases

# RESET
reset-x: $(SYNTH_NETLIST)
	mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/reset_x.log
	$(call gate_simulation,tests/gate/reset_x.f,$<,reset_x_tb,$(CHECKS_BUILD)/reset_x.log) \
	  || { tail -20 $(CHECKS_BUILD)/reset_x.log; false; }
	grep "RESET-X PASS" $(CHECKS_BUILD)/reset_x.log

# The bench must see the undriven core side of the done pad.
reset-x-fails: $(SYNTH_NETLIST)
	mkdir -p $(CASES) && rm -f $(CASES)/reset_x.log
	python3 scripts/break_netlist.py $< $(CASES)/done_floating.v --float-output done
	! $(call gate_simulation,tests/gate/reset_x.f,$(CASES)/done_floating.v,reset_x_tb,$(CASES)/reset_x.log)
	grep "RESET-X FAIL" $(CASES)/reset_x.log

# SCAN SHIFT
scan-shift: $(PLACED_NETLIST) $(CHAIN_REPORT)
	mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/scan_shift.log
	lengths="$$($(chain_lengths))" || exit 1; \
	  $(call gate_simulation,tests/gate/scan_shift.f,$<,scan_shift_tb,$(CHECKS_BUILD)/scan_shift.log,$$lengths) \
	  || { tail -20 $(CHECKS_BUILD)/scan_shift.log; false; }
	grep "SCAN-SHIFT PASS" $(CHECKS_BUILD)/scan_shift.log

# The bench must see chain 3 come out one flop short.
scan-shift-fails: $(PLACED_NETLIST) $(CHAIN_REPORT)
	mkdir -p $(CASES) && rm -f $(CASES)/scan_shift.log
	python3 scripts/break_netlist.py $< $(CASES)/chain_short.v --skip-chain-tail $(CHAIN_REPORT):3 \
	  $(CHECK_LIBS)
	lengths="$$($(chain_lengths))" || exit 1; \
	  ! $(call gate_simulation,tests/gate/scan_shift.f,$(CASES)/chain_short.v,scan_shift_tb,$(CASES)/scan_shift.log,$$lengths)
	grep "chain 3: .* [1-9][0-9]* mismatches" $(CASES)/scan_shift.log
	grep "SCAN-SHIFT FAIL" $(CASES)/scan_shift.log

# FFT BANKED DELAY LINES
# The file list leaves out the banked delay line, which each rule names.
# $(call fft_banked_simulation,LINE_FILE,SEED,LOG)
fft_banked_simulation = $(POPPY) sim -f tests/unit/fft_banked/fft_banked.f $(1) --top fft_banked_tb --seed $(2) \
  --threads $(FFT_BANKED_THREADS) -nospecify -DFUNCTIONAL > $(3) 2>&1

fft-banked:
	mkdir -p $(FFT_BANKED_BUILD)
	for seed in $(FFT_BANKED_SEEDS); do \
	  log=$(FFT_BANKED_BUILD)/seed$$seed.log; rm -f $$log; \
	  $(call fft_banked_simulation,rtl/acq_fft_line.sv,$$seed,$$log) || { tail -20 $$log; exit 1; }; \
	  grep "FFT-BANKED PASS" $$log || exit 1; \
	done

# The bench must see a line that reads the bank of the next phase.
fft-banked-fails:
	mkdir -p $(FFT_BANKED_BUILD)/cases && rm -f $(FFT_BANKED_BUILD)/cases/line_misread.log
	sed 's/bank_last\[phase\]/bank_last[next_phase]/' rtl/acq_fft_line.sv > $(FFT_BANKED_BUILD)/cases/line_misread.sv
	! cmp -s rtl/acq_fft_line.sv $(FFT_BANKED_BUILD)/cases/line_misread.sv
	! $(call fft_banked_simulation,$(FFT_BANKED_BUILD)/cases/line_misread.sv,$(firstword $(FFT_BANKED_SEEDS)),$(FFT_BANKED_BUILD)/cases/line_misread.log)
	grep "mismatches of stage 1 line" $(FFT_BANKED_BUILD)/cases/line_misread.log
	grep "FFT-BANKED FAIL" $(FFT_BANKED_BUILD)/cases/line_misread.log
