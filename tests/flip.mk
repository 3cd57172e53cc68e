# BANKED GRADE SOURCES
# The flip point is a patch on copies of the RTL, testbench, model and cases, so that rtl/, tb/,
# model/ and tests/cases keep building the grades without it.
FLIP_SRC := build/flip_src
# The bench patch applies on top of the mended RTL's bench checks, which the 8-lane grade takes too.
FLIP_PATCHES := eco/flip_rtl.patch tests/mend/bench.patch $(wildcard eco/flip_bench.patch)
# The bench patch's generator writes the new case into the copy.
FLIP_CASES := $(if $(wildcard eco/flip_bench.patch),flip_points)
FLIP_SRC_INPUTS := $(sort $(wildcard rtl/*.sv tb/* model/*.py)) $(sort $(shell find tests/cases -type f)) $(FLIP_PATCHES)
FLIP_SRC_KEY := $(call key,flip_src,$(FLIP_SRC_INPUTS))
FLIP_SRC_STAMP := $(FLIP_SRC)/stamp.$(FLIP_SRC_KEY).sha

.PHONY: flip-src flip-model-test flip-bench flip-bench-fails flip-bench-assert flip-bench-assert-fails

flip-src: $(FLIP_SRC_STAMP)
$(FLIP_SRC_STAMP):
	rm -rf $(FLIP_SRC) && mkdir -p $(FLIP_SRC)/tests
	cp -r rtl tb model $(FLIP_SRC)/
	cp -r tests/cases $(FLIP_SRC)/tests/
	$(foreach patch,$(FLIP_PATCHES),patch -d $(FLIP_SRC) -p1 --no-backup-if-mismatch -s < $(patch)$(newline))
	$(if $(FLIP_CASES),python3 $(FLIP_SRC)/model/make_cases.py $(FLIP_SRC)/tests/cases $(FLIP_CASES) \
	  > $(FLIP_SRC)/cases.txt)
	echo $(FLIP_SRC_KEY) > $@

# The copy's cases, the new one included, must equal what its model writes.
flip-model-test: flip-src
	python3 $(FLIP_SRC)/model/test_model.py

# BANKED GRADE BENCH
FLIP_DESIGN := design_lanes16_flip.json
FLIP_CONFIG := signoff/badalona_acq_lanes16_flip.toml

flip-bench: flip-src
	signoff run $(FLIP_CONFIG) --only lock,design,bench --out build/signoff/lanes16_flip/ci -j 4

# FAILING CASES
# The patched bench runs on two wrong copies of the RTL, each in the runs that must fail on it.
FLIP_FAILS := build/flip_fails
FLIP_OLD_RTL ?= rtl
FLIP_VARIANT ?= tests/flip/read_time.patch
flip_design = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLIP_DESIGN)'))$(1)))")
FLIP_RTL = $(call flip_design,['files'])
FLIP_BENCH = $(call flip_design,['bench']['files'])
FLIP_DEFINES = $(call bench_defines,$(FLIP_DESIGN))
# $(call flip_run,FILE_LIST,TEST,LOG)
flip_run = $(call flip_bench_simulation,$(1),$(FLIP_DEFINES) +test=$(2) +period_ns=$(CORE_PERIOD),$(3)) \
  || { tail -20 $(3); false; }

.PHONY: flip-fails-release-2-1 flip-fails-read-time

flip-bench-fails: flip-fails-release-2-1 flip-fails-read-time

# The RTL without the flip point reads 0x07 as unmapped and negates from sub-block 64 whatever SEARCH_FLIP says.
flip-fails-release-2-1: flip-src
	rm -rf $(FLIP_FAILS)/release_2_1 && mkdir -p $(FLIP_FAILS)/release_2_1
	printf '%s\n' $(BENCH_MODELS) $(patsubst $(FLIP_SRC)/rtl/%,$(FLIP_OLD_RTL)/%,$(FLIP_RTL)) $(FLIP_BENCH) \
	  > $(FLIP_FAILS)/release_2_1/files.f
	$(call flip_run,$(FLIP_FAILS)/release_2_1/files.f,ring,$(FLIP_FAILS)/release_2_1/ring.log)
	grep "register 07 after reset is 00000000, expected 00000040" $(FLIP_FAILS)/release_2_1/ring.log
	grep "BENCH FAIL" $(FLIP_FAILS)/release_2_1/ring.log
	$(call flip_run,$(FLIP_FAILS)/release_2_1/files.f,peaks,$(FLIP_FAILS)/release_2_1/peaks.log)
	grep "RESULT_MAG 0 of search 1 of case flip_points is" $(FLIP_FAILS)/release_2_1/peaks.log
	grep "BENCH FAIL" $(FLIP_FAILS)/release_2_1/peaks.log

# With the store's compare taken from the sequencer's current flip point, the last pass of a search is
# negated at the flip point of the search queued behind it. Only that search of the pair may fail.
flip-fails-read-time: flip-src
	rm -rf $(FLIP_FAILS)/read_time && mkdir -p $(FLIP_FAILS)/read_time
	cp -r $(FLIP_SRC)/rtl $(FLIP_FAILS)/read_time/
	patch -d $(FLIP_FAILS)/read_time -p1 --no-backup-if-mismatch -s < $(FLIP_VARIANT)
	printf '%s\n' $(BENCH_MODELS) $(patsubst $(FLIP_SRC)/%,$(FLIP_FAILS)/read_time/%,$(FLIP_RTL)) $(FLIP_BENCH) \
	  > $(FLIP_FAILS)/read_time/files.f
	$(call flip_run,$(FLIP_FAILS)/read_time/files.f,peaks,$(FLIP_FAILS)/read_time/peaks.log)
	grep "RESULT_MAG 0 of search 4 of case flip_points is" $(FLIP_FAILS)/read_time/peaks.log
	! grep "of search [01235] of case flip_points" $(FLIP_FAILS)/read_time/peaks.log
	grep "BENCH FAIL" $(FLIP_FAILS)/read_time/peaks.log

# BANKED GRADE BENCH WITH ASSERTIONS
# The sign-off's bench leaves the RTL's assertions out, so the banked grade runs them here: every run of its
# bench in Verilator, and again in the simulator's four states.
FLIP_ASSERT := build/bench_lanes16_flip

$(FLIP_ASSERT)/bench: $(FLIP_SRC_STAMP) $(BENCH_MODELS)
	rm -rf $(FLIP_ASSERT) && mkdir -p $(FLIP_ASSERT)
	$(BENCH_VERILATOR) $(FLIP_DEFINES) --Mdir $(FLIP_ASSERT)/obj -o ../bench $(BENCH_MODELS) $(FLIP_RTL) $(FLIP_BENCH) \
	  > $(FLIP_ASSERT)/build.log 2>&1 || { tail -20 $(FLIP_ASSERT)/build.log; false; }

flip-bench-assert: $(FLIP_ASSERT)/bench
	python3 tests/sim/run_bench.py $(FLIP_ASSERT)/bench $(FLIP_DESIGN)
	rm -rf $(FLIP_ASSERT)/sim && mkdir -p $(FLIP_ASSERT)/sim
	printf '%s\n' $(BENCH_MODELS) $(FLIP_RTL) $(FLIP_BENCH) > $(FLIP_ASSERT)/sim/files.f
	$(call bench_all_runs,$(FLIP_DESIGN),$(FLIP_ASSERT)/sim/files.f,$(FLIP_ASSERT)/sim)

# A peak list that drops the candidate instead of inserting it must trip the insertion assertion on
# the banked grade's RTL, in both simulators.
FLIP_ASSERT_FAULT := build/flip_fails/assert_peak
FLIP_FAULT_RTL = $(patsubst $(FLIP_SRC)/%,$(FLIP_ASSERT_FAULT)/%,$(FLIP_RTL))
FLIP_FAULT_ARGS = $(FLIP_DEFINES) +test=peaks +period_ns=$(CORE_PERIOD)
flip-bench-assert-fails: flip-src
	rm -rf $(FLIP_ASSERT_FAULT) && mkdir -p $(FLIP_ASSERT_FAULT)
	cp -r $(FLIP_SRC)/rtl $(FLIP_ASSERT_FAULT)/
	sed -i 's/next_valid\[i\] = 1.b1;/next_valid[i] = 1'"'"'b0;/' $(FLIP_ASSERT_FAULT)/rtl/acq_peak.sv
	! cmp -s $(FLIP_SRC)/rtl/acq_peak.sv $(FLIP_ASSERT_FAULT)/rtl/acq_peak.sv
	$(BENCH_VERILATOR) $(FLIP_DEFINES) --Mdir $(FLIP_ASSERT_FAULT)/obj -o ../bench $(BENCH_MODELS) $(FLIP_FAULT_RTL) \
	  $(FLIP_BENCH) > $(FLIP_ASSERT_FAULT)/build.log 2>&1 || { tail -20 $(FLIP_ASSERT_FAULT)/build.log; false; }
	$(FLIP_ASSERT_FAULT)/bench +test=peaks +period_ns=$(CORE_PERIOD) > $(FLIP_ASSERT_FAULT)/run.log 2>&1; \
	  grep -m 1 "candidate_inserted" $(FLIP_ASSERT_FAULT)/run.log
	printf '%s\n' $(BENCH_MODELS) $(FLIP_FAULT_RTL) $(FLIP_BENCH) > $(FLIP_ASSERT_FAULT)/files.f
	$(call flip_bench_simulation,$(FLIP_ASSERT_FAULT)/files.f,$(FLIP_FAULT_ARGS),$(FLIP_ASSERT_FAULT)/sim.log); \
	  grep -m 1 "candidate_inserted" $(FLIP_ASSERT_FAULT)/sim.log

include tools/flip.mk
