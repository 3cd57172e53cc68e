# The sign-off bench check builds without assertions, so the RTL's assertions run here, on the 8-lane
# grade and on release 2.0. Release 2.2 runs them from tests/flip.mk.
BENCH_BUILD ?= build/bench
BENCH_BUILD_16 ?= build/bench_lanes16
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := tests/sim/pad_models.v tb/sram_1024x64_model.sv tb/sram_256x48_model.sv \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
bench_defines = $(shell python3 -c "import json; print(' '.join('-D' + d for d in json.load(open('$(1)'))['bench'].get('defines') or []))")
BENCH_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module badalona_acq_tb -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench-assert bench-assert-fails

$(BENCH_BUILD)/bench: design.json $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) $(call bench_defines,design.json) --Mdir $(BENCH_BUILD)/obj -o ../bench \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 || { tail -20 $(BENCH_BUILD)/build.log; false; }

$(BENCH_BUILD_16)/bench: design_lanes16.json $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(BENCH_BUILD_16)
	$(BENCH_VERILATOR) $(call bench_defines,design_lanes16.json) --Mdir $(BENCH_BUILD_16)/obj -o ../bench \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD_16)/build.log 2>&1 || { tail -20 $(BENCH_BUILD_16)/build.log; false; }

bench-assert: $(BENCH_BUILD)/bench $(BENCH_BUILD_16)/bench
	python3 tests/sim/run_bench.py $(BENCH_BUILD)/bench design.json
	python3 tests/sim/run_bench.py $(BENCH_BUILD_16)/bench design_lanes16.json

# A peak list that drops the candidate instead of inserting it must trip the insertion assertion.
bench-assert-fails:
	rm -rf $(BENCH_BUILD)/fault && mkdir -p $(BENCH_BUILD)/fault/rtl
	cp $(BENCH_RTL) $(BENCH_BUILD)/fault/rtl/
	sed -i 's/next_valid\[i\] = 1.b1;/next_valid[i] = 1'"'"'b0;/' $(BENCH_BUILD)/fault/rtl/acq_peak.sv
	! cmp -s rtl/acq_peak.sv $(BENCH_BUILD)/fault/rtl/acq_peak.sv
	$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/fault/obj -o ../bench \
	  $(BENCH_MODELS) $(addprefix $(BENCH_BUILD)/fault/,$(BENCH_RTL)) $(BENCH_FILES) \
	  > $(BENCH_BUILD)/fault/build.log 2>&1
	$(BENCH_BUILD)/fault/bench +test=peaks +period_ns=9.765625 > $(BENCH_BUILD)/fault/run.log 2>&1; \
	  grep -q "candidate_inserted" $(BENCH_BUILD)/fault/run.log
