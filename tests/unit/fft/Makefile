# Run from the repository root: make -f tests/unit/fft/Makefile (target vectors rewrites tests/cases/fft)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/fft/unit
CASES := $(ROOT)/tests/cases/fft
PYTHON ?= python3
VERILATOR ?= verilator

RTL := $(ROOT)/rtl/acq_fft.sv $(wildcard $(ROOT)/rtl/acq_fft_*.sv)
BENCH := $(ROOT)/tests/unit/fft/tb_acq_fft.sv

.PHONY: check vectors clean

check: $(BUILD)/Vtb_acq_fft
	cd $(ROOT) && $(BUILD)/Vtb_acq_fft +cases=$(CASES) >$(BUILD)/run.log 2>&1; status=$$?; \
	  cat $(BUILD)/run.log; test $$status -eq 0 && grep -qx 'BENCH PASS' $(BUILD)/run.log

$(BUILD)/Vtb_acq_fft: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_acq_fft --Mdir $(BUILD)/obj -o $(BUILD)/Vtb_acq_fft $(RTL) $(BENCH)

vectors:
	$(PYTHON) $(ROOT)/tests/unit/fft/make_vectors.py --out $(CASES)

clean:
	rm -rf $(BUILD)
