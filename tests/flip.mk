# RELEASE 2.2 SOURCES
# The flip point is a patch on copies of release 2.1's RTL, testbench, model and cases, so that
# rtl/, tb/, model/ and tests/cases keep building releases 1.2 to 2.1.
FLIP_SRC := build/flip_src
FLIP_PATCHES := eco/flip_rtl.patch $(wildcard eco/flip_bench.patch)
FLIP_SRC_INPUTS := $(sort $(wildcard rtl/*.sv tb/* model/*.py)) $(sort $(shell find tests/cases -type f)) $(FLIP_PATCHES)
FLIP_SRC_KEY := $(call key,flip_src,$(FLIP_SRC_INPUTS))
FLIP_SRC_STAMP := $(FLIP_SRC)/stamp.$(FLIP_SRC_KEY).sha

.PHONY: flip-src

flip-src: $(FLIP_SRC_STAMP)
$(FLIP_SRC_STAMP):
	rm -rf $(FLIP_SRC) && mkdir -p $(FLIP_SRC)/tests
	cp -r rtl tb model $(FLIP_SRC)/
	cp -r tests/cases $(FLIP_SRC)/tests/
	$(foreach patch,$(FLIP_PATCHES),patch -d $(FLIP_SRC) -p1 --no-backup-if-mismatch -s < $(patch)$(newline))
	echo $(FLIP_SRC_KEY) > $@
