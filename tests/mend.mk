# MENDED RTL BENCH SOURCES
# The checks of the four RTL mends and the ring host's wait for its own latch time are a patch on a
# copy of tb/, which stays as locked. The 8-lane grade's sign-off reads its bench from this copy
# (design.json), and the banked grade's copy takes the same patch ahead of its own (FLIP_PATCHES).
MEND_SRC := build/mend_src
MEND_PATCH := tests/mend/bench.patch
MEND_SRC_KEY := $(call key,mend_src,$(sort $(wildcard tb/*)) $(MEND_PATCH))
MEND_SRC_STAMP := $(MEND_SRC)/stamp.$(MEND_SRC_KEY).sha
# design.json names the copy's files for the sign-off's bench.
MEND_BENCH := $(BENCH_FILES)

.PHONY: mend-src mend-bench mend-bench-fails

mend-src: $(MEND_SRC_STAMP)
$(MEND_SRC_STAMP):
	rm -rf $(MEND_SRC) && mkdir -p $(MEND_SRC)
	cp -r tb $(MEND_SRC)/
	patch -d $(MEND_SRC) -p1 --no-backup-if-mismatch -s < $(MEND_PATCH)
	echo $(MEND_SRC_KEY) > $@

$(MEND_BENCH): $(MEND_SRC_STAMP) ;

# ALL RUNS IN THE SIMULATOR
# Every run of a design description's bench, with the RTL's assertions, one log per run.
# $(call bench_all_runs,DESIGN,FILE_LIST,FOLDER)
define bench_all_runs
python3 -c "import json; print('\n'.join(json.load(open('$(1)'))['bench']['plusargs']))" > $(3)/runs.txt
test -s $(3)/runs.txt
while read -r args <&3; do \
  name=$${args%% *}; name=$${name#+test=}; \
  $(call flip_bench_simulation,$(2),$(call bench_defines,$(1)) $$args +period_ns=$(CORE_PERIOD),$(3)/$$name.log) \
    || { tail -20 $(3)/$$name.log; exit 1; }; \
  grep -qx "BENCH PASS" $(3)/$$name.log || { tail -20 $(3)/$$name.log; exit 1; }; \
  echo "PASS  $$args"; \
done 3< $(3)/runs.txt
endef

# The 8-lane grade on rtl/, every run in the simulator. The banked grade's copy runs the same way from
# make flip-bench-assert.
MEND_RUNS := build/mend/sim

mend-bench: $(MEND_SRC_STAMP)
	rm -rf $(MEND_RUNS) && mkdir -p $(MEND_RUNS)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(MEND_BENCH) > $(MEND_RUNS)/files.f
	$(call bench_all_runs,design.json,$(MEND_RUNS)/files.f,$(MEND_RUNS))

# FAILING CASES
# Each of tests/mend/*.patch puts one defect back into a copy of the mended RTL, at 8 lanes and in
# the banked grade's copy. A named run must fail on its own check, and a cheap run must still pass.
MEND_FAILS := build/mend_fails
MEND_DEFECTS := held_pass_end clear_behind owed_in_bist stale_frames

# $(call mend_copy,FOLDER,RTL_FOLDER,RTL_FILES,BENCH_FILES,DEFECT)
define mend_copy
rm -rf $(1) && mkdir -p $(1)
cp -r $(2) $(1)/rtl
patch -d $(1) -p1 --no-backup-if-mismatch -s < tests/mend/$(5).patch
! diff -rq $(2) $(1)/rtl > /dev/null
printf '%s\n' $(BENCH_MODELS) $(patsubst $(2)/%,$(1)/rtl/%,$(3)) $(4) > $(1)/files.f
endef

# $(call mend_run,FOLDER,DEFINES,TEST,LOG)
mend_run = $(call flip_bench_simulation,$(1)/files.f,$(2) +test=$(3) +period_ns=$(CORE_PERIOD),$(1)/$(4)) \
  || { tail -20 $(1)/$(4); false; }

# $(call mend_fails,FOLDER,DEFINES,RUN,SEED,MESSAGE)
define mend_fails
$(call mend_run,$(1),$(2),$(3) $(4),$(3).log)
grep -Ex "ERROR at [0-9.]+ ns: $(5)" $(1)/$(3).log
grep -x "BENCH FAIL" $(1)/$(3).log
endef

# $(call mend_passes,FOLDER,DEFINES,RUN)
define mend_passes
$(call mend_run,$(1),$(2),$(3),$(3).log)
grep -x "BENCH PASS" $(1)/$(3).log
endef

# A pass end held by an ABORT or a sample reset that meets the pass end leaves one pass counted
# with PASS_CYCLES 1.
define mend_fails_held_pass_end
$(call mend_fails,$(1),$(2),errors,,ABORT [0-9] cycles after pass 0: pass_count 1 and PASS_CYCLES 1)
$(call mend_fails,$(1),$(2),reset_sample,+seed=7,sample reset [0-9] cycles after pass 0: pass_count 1 and PASS_CYCLES 1)
$(call mend_passes,$(1),$(2),ring)
endef

# The CLEAR_FLAGS clears the flags at once, and the ARM ahead of it then sets cmd_refused alone.
define mend_fails_clear_behind
$(call mend_fails,$(1),$(2),ring,,CLEAR_FLAGS behind a command on its way: STATUS 00000081 \(.*\)$(comma) expected 00000181 under mask 000007ff)
$(call mend_passes,$(1),$(2),idle)
endef

# Nothing at the ports differs, so only the FFT's frame assertion sees the frame that the BIST
# left short. The bench itself passes.
MEND_FRAME := acq_fft: in_valid must be high on exactly the 128 points that start at in_first
define mend_fails_owed_in_bist
$(call assertion_run,$(1)/files.f,$(2) +test=bist +period_ns=$(CORE_PERIOD),$(1)/bist.log,$(MEND_FRAME))
grep -x "BENCH PASS" $(1)/bist.log
$(call mend_passes,$(1),$(2),ring)
endef

# With the epoch flipped at every ABORT, a second ABORT within the FFT's drain brings the epoch of the
# first search's leftover frames back, and the next search takes them into its result set.
MEND_STALE := result word 1 of the search after two ABORTs within the FFT's drain is 01140000$(comma) expected 001407fe
define mend_fails_stale_frames
$(call mend_fails,$(1),$(2),errors,,$(MEND_STALE))
$(call mend_passes,$(1),$(2),idle)
endef

# The grades apart, because CI builds the banked grade's copy on the 16-lane side only.
MEND_FAILS_8 := $(addprefix mend-fails-,$(MEND_DEFECTS))
MEND_FAILS_16 := $(addsuffix -flip,$(MEND_FAILS_8))

.PHONY: mend-bench-fails-8 mend-bench-fails-16 $(MEND_FAILS_8) $(MEND_FAILS_16)
mend-bench-fails: mend-bench-fails-8 mend-bench-fails-16
mend-bench-fails-8: $(MEND_FAILS_8)
mend-bench-fails-16: $(MEND_FAILS_16)

$(MEND_FAILS_8): mend-fails-%: $(MEND_SRC_STAMP)
	$(call mend_copy,$(MEND_FAILS)/$*,rtl,$(BENCH_RTL),$(MEND_BENCH),$*)
	$(call mend_fails_$*,$(MEND_FAILS)/$*,)

$(MEND_FAILS_16): mend-fails-%-flip: flip-src
	$(call mend_copy,$(MEND_FAILS)/$*_flip,$(FLIP_SRC)/rtl,$(FLIP_RTL),$(FLIP_BENCH),$*)
	$(call mend_fails_$*,$(MEND_FAILS)/$*_flip,$(FLIP_DEFINES))

include tools/mend.mk
