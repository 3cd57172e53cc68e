# MENDED RTL, FAILING CASES
# A failed assertion prints ERROR, the assertion's file and line and its message. The run goes on to
# the bench's own verdict and ends with exit 1.
# $(call assertion_run,FILE_LIST,DEFINES AND PLUSARGS,LOG,MESSAGE)
assertion_run = $(call flip_bench_simulation,$(1),$(2),$(3)); test $$? -eq 1 \
  && grep -Ex -m 1 "ERROR: [^ ]+:[0-9]+: $(4)" $(3)
