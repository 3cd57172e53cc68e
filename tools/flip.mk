POPPY ?= poppy
FLIP_BENCH_SEED ?= 1
FLIP_BENCH_THREADS ?= 1

# RELEASE 2.2 BENCH
# The patched testbench on one copy of the RTL, in four states with the bench's SRAM models and no
# specify blocks, with the RTL's assertions. A failed assertion ends the run with exit 1, and a
# failed check of the bench with BENCH FAIL and exit 0.
# $(call flip_bench_simulation,FILE_LIST,DEFINES AND PLUSARGS,LOG)
flip_bench_simulation = $(POPPY) sim -f $(1) --top badalona_acq_tb --seed $(FLIP_BENCH_SEED) \
  --threads $(FLIP_BENCH_THREADS) -nospecify -DFUNCTIONAL --timescale 1ns/1ps $(2) > $(3) 2>&1
