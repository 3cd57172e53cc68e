POPPY ?= poppy
FLIP_BENCH_SEED ?= 1
FLIP_BENCH_THREADS ?= 1

# RELEASE 2.2 BENCH
# The patched testbench on one copy of the RTL, in four states with the bench's SRAM models and no
# specify blocks. Assertions are left out, as in the sign-off's bench, because they fire on the
# unknown state before the first reset. A failed check ends the run with BENCH FAIL and exit 0.
# $(call flip_bench_simulation,FILE_LIST,DEFINES AND PLUSARGS,LOG)
flip_bench_simulation = $(POPPY) sim -f $(1) --top badalona_acq_tb --seed $(FLIP_BENCH_SEED) \
  --threads $(FLIP_BENCH_THREADS) --no-assert -nospecify -DFUNCTIONAL --timescale 1ns/1ps $(2) > $(3) 2>&1
