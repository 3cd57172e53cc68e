# RELEASE 1.1
# Straps from the north and south core supply pads, and from any other that lacks one, to the
# core ring, drawn on TopMetal1 and TopMetal2 of a copy of the release 1.0 database.
# The 16-lane grade draws the same straps in its own flow, and its sign-off reads that layout.
STRAPS := $(if $(filter 16,$(LANES)),$(BUILD)/straps,build/eco_straps)
STRAPS_DB := $(STRAPS)/9_straps
STRAPS_GDS := $(STRAPS)/9_final.gds
STRAPS_CONFIG := $(if $(filter 16,$(LANES)),$(SIGNOFF_CONFIG),signoff/$(TOP)_straps.toml)
STRAPS_KEY := $(call key,$(ECO_KEY),eco/pad_straps.tcl)
STRAPS_GDS_KEY := $(call key,$(STRAPS_KEY) $(GDS_KEY),flow/gds.py flow/fill.py flow/metal_fill.py)
RELEASE_1_0_DEF := $(FINAL).def
RELEASE_1_0_GDS := $(BUILD)/8_final.gds
RELEASE_1_0 := $(call stamp,gds,$(GDS_KEY))
straps_stamp = $(STRAPS)/stamps/$(1).$(2).sha

.PHONY: pad-straps pad-straps-gds pad-straps-check pad-straps-check-fails gds-frozen gds-frozen-fails \
  straps-ir straps-ir-fails straps-unbonded straps-unbonded-fails straps-currents straps-signoff picture-straps \
  handoff-compare straps-ir-map

pad-straps: $(call straps_stamp,straps,$(STRAPS_KEY))
$(call straps_stamp,straps,$(STRAPS_KEY)): $(call stamp,eco,$(ECO_KEY))
	rm -rf $(STRAPS) && mkdir -p $(STRAPS)/stamps
	cp $(FINAL).odb $(STRAPS)/release_1_0.odb
	ECO_INPUT=$(STRAPS)/release_1_0.odb ECO_OUTPUT=$(STRAPS_DB) $(call layout,eco/pad_straps.tcl,$(STRAPS)/pad_straps.log) \
	  || { tail -20 $(STRAPS)/pad_straps.log; false; }
	grep "^strap" $(STRAPS)/pad_straps.log
	echo $(STRAPS_KEY) > $@
	touch $(STRAPS_DB).odb $(STRAPS_DB).def

$(STRAPS_DB).odb $(STRAPS_DB).def: $(call straps_stamp,straps,$(STRAPS_KEY))
	test -e $@

$(STRAPS_GDS): $(call straps_stamp,gds,$(STRAPS_GDS_KEY))
	test -e $@

pad-straps-gds: $(call straps_stamp,gds,$(STRAPS_GDS_KEY))
$(call straps_stamp,gds,$(STRAPS_GDS_KEY)): $(call straps_stamp,straps,$(STRAPS_KEY))
	$(call gds_stream,$(STRAPS_DB).def,$(abspath $(STRAPS))/gds,$(STRAPS_GDS))
	rm -f $(STRAPS)/stamps/gds.*.sha && echo $(STRAPS_GDS_KEY) > $@
	touch $(STRAPS_GDS)

# TARGETS OF THE ECO
# Each core supply pad must reach its own ring through a strap within its own width. The
# release 1.0 layout, whose north and south pads feed the core only along the pad ring's
# rails, must fail.
pad_straps_check = PLATFORM_DIR=$(PLATFORM_DIR) STRAPS_DEF=$(1) openroad -exit -no_init scripts/pad_straps.tcl > $(2) 2>&1
pad-straps-check: pad-straps
	$(call pad_straps_check,$(STRAPS_DB).def,$(STRAPS)/pad_straps_check.log); status=$$?; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components\|^$$' $(STRAPS)/pad_straps_check.log; exit $$status
	grep -q "PAD-STRAPS PASS" $(STRAPS)/pad_straps_check.log

pad-straps-check-fails: $(RELEASE_1_0)
	mkdir -p $(STRAPS)/cases
	$(call pad_straps_check,$(RELEASE_1_0_DEF),$(STRAPS)/cases/pad_straps_release_1_0.log); test $$? -eq 1
	grep "PAD-STRAPS FAIL: u_pad_vss_north_0 reaches the VSS ring only through the pad ring's rails" \
	  $(STRAPS)/cases/pad_straps_release_1_0.log
	test $$(grep -c "PAD-STRAPS FAIL" $(STRAPS)/cases/pad_straps_release_1_0.log) -eq 10

# Every layer of the GDS but TopMetal1, TopVia2 and TopMetal2 (wires, pins, text and fill) must
# be that of release 1.0. With no layer free to change, the same pair must fail.
STRAPS_LAYERS := 126 133 134
gds-frozen: pad-straps-gds gds
	python3 scripts/gds_frozen.py $(RELEASE_1_0_GDS) $(STRAPS_GDS) --free-layers $(STRAPS_LAYERS) \
	  > $(STRAPS)/gds_frozen.txt; status=$$?; cat $(STRAPS)/gds_frozen.txt; exit $$status

gds-frozen-fails: pad-straps-gds gds
	mkdir -p $(STRAPS)/cases
	python3 scripts/gds_frozen.py $(RELEASE_1_0_GDS) $(STRAPS_GDS) > $(STRAPS)/cases/gds_frozen.txt; test $$? -eq 1
	grep "GDS-FROZEN FAIL: 126/0 " $(STRAPS)/cases/gds_frozen.txt

# STATIC DROP OF RELEASE 1.1
# At 1.25 times full-search power from all six pad pairs, the drop must stay within the
# limit and below release 1.0's, on the same power table.
STRAPS_BELOW := $(if $(filter 16,$(LANES)),,VDD 0.883 VSS 0.739)
straps-ir: $(IR_POWER) pad-straps scripts/ir_scaled.tcl
	mkdir -p $(STRAPS)/ir
	$(call ir_scaled,$(STRAPS)/ir,,$(STRAPS_DB).def,$(STRAPS_BELOW)); status=$$?; \
	  grep "^power:\|^IR-SCALED" $(STRAPS)/ir/ir_scaled.log; exit $$status

straps-ir-map: scripts/ir_map.py
	test -s $(STRAPS)/ir/VDD.voltage.csv
	mkdir -p doc/images
	python3 scripts/ir_map.py $(STRAPS)/ir/VDD.voltage.csv $(STRAPS_DB).def --lef-dir $(PLATFORM_DIR)/lef \
	  --output doc/images/ir_vdd.png

# Release 1.0 itself is not below its own figures.
straps-ir-fails: $(IR_POWER) $(RELEASE_1_0) scripts/ir_scaled.tcl
	mkdir -p $(STRAPS)/cases/ir_release_1_0
	$(call ir_scaled,$(STRAPS)/cases/ir_release_1_0,,$(RELEASE_1_0_DEF),$(STRAPS_BELOW)); test $$? -eq 1
	grep "IR-SCALED FAIL: VDD drops [0-9.]*% at 1.25 times full-search power, not below 0.883%" \
	  $(STRAPS)/cases/ir_release_1_0/ir_scaled.log

# ONE PAD PAIR UNBONDED
# Each of the six core pad pairs left out in turn, the other five feeding.
SUPPLY_PAIRS := east_0 west_0 north_0 north_1 south_0 south_1
other_pads = $(foreach pair,$(filter-out $(1),$(SUPPLY_PAIRS)),u_pad_vdd_$(pair) u_pad_vss_$(pair))
$(STRAPS)/unbonded/%/ir_scaled.log: $(IR_POWER) $(STRAPS_DB).def scripts/ir_scaled.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(call ir_scaled,$(@D),$(call other_pads,$*),$(STRAPS_DB).def) || { tail -5 $@; rm -f $@; false; }

straps-unbonded: $(foreach pair,$(SUPPLY_PAIRS),$(STRAPS)/unbonded/$(pair)/ir_scaled.log)
	grep -H "^power: .* worst drop\|^IR-SCALED" $^

# Release 1.0 without its east pad straps, fed from all but the west pair, must miss the limit.
straps-unbonded-fails: $(IR_POWER) $(RELEASE_1_0) scripts/ir_scaled.tcl
	rm -rf $(STRAPS)/cases/unbonded && mkdir -p $(STRAPS)/cases/unbonded
	grep -v -E '^ +NEW TopMetal2 [0-9]+ \+ SHAPE STRIPE \( 22[0-9]{5} [0-9]+ \) \( 22(70|90)000 [0-9]+ \)$$' \
	  $(RELEASE_1_0_DEF) > $(STRAPS)/cases/unbonded/no_east_straps.def
	mkdir -p $(STRAPS)/cases/unbonded/west_0
	$(call ir_scaled,$(STRAPS)/cases/unbonded/west_0,$(call other_pads,west_0),$(STRAPS)/cases/unbonded/no_east_straps.def); \
	  test $$? -eq 1
	grep "IR-SCALED FAIL: VDD" $(STRAPS)/cases/unbonded/west_0/ir_scaled.log

# Strap currents of both releases and the unbonded cases, as tables for the documents.
straps-currents: straps-unbonded straps-ir
	mkdir -p $(STRAPS)/ir_release_1_0
	$(call ir_scaled,$(STRAPS)/ir_release_1_0,,$(RELEASE_1_0_DEF))
	python3 scripts/strap_currents.py --before $(STRAPS)/ir_release_1_0 --after $(STRAPS)/ir \
	  --unbonded $(STRAPS)/unbonded --pairs $(SUPPLY_PAIRS) > $(STRAPS)/strap_currents.rst
	cat $(STRAPS)/strap_currents.rst

# SIGN-OFF OF RELEASE 1.1
straps-signoff: pad-straps-gds $(BENCH_COPIES)
	signoff run $(STRAPS_CONFIG) --out $(if $(filter 16,$(LANES)),$(SIGNOFF_DIR)/full,build/signoff/straps) -j $(THREADS)

# PICTURE
picture-straps: pad-straps
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(STRAPS_DB).def STRAPS_PNG=$(STRAPS)/pad_straps.png \
	  openroad -gui eco/picture.tcl > $(STRAPS)/picture.log 2>&1
	magick $(STRAPS)/pad_straps.png -colors 64 doc/images/pad_straps.png

# VIEWS AGAINST RELEASE 1.1
# Release 1.1's views are written again from the same database by its own writer, which gave
# Liberty views of the func mode alone with the arcs as the model wrote them. Every view of the
# hand-off is compared with its namesake byte for byte, and one that release 1.1 lacks is new.
RELEASE_1_1_VIEWS = $(HANDOFF_PROBE)/release_1_1
HANDOFF_COMPARE = $(HANDOFF_PROBE)/handoff_compare.txt
handoff-compare: $(STRAPS_DB).odb $(STRAPS_GDS)
	test -d $(HANDOFF_DIR)
	$(MAKE) handoff HANDOFF_DIR=$(RELEASE_1_1_VIEWS) $(HANDOFF_RELEASE_1_1)
	for view in $$(cd $(RELEASE_1_1_VIEWS) && ls *.gds *.lef *.v *.lib *.spef *.sdc); do \
	  test -e $(HANDOFF_DIR)/$$view || { echo "HANDOFF-COMPARE ERROR: the hand-off has no $$view"; exit 2; }; \
	done
	for view in $$(cd $(HANDOFF_DIR) && ls *.gds *.lef *.v *.lib *.spef *.sdc); do \
	  if test ! -e $(RELEASE_1_1_VIEWS)/$$view; then echo "new      $$view"; \
	  elif cmp -s $(HANDOFF_DIR)/$$view $(RELEASE_1_1_VIEWS)/$$view; then echo "same     $$view"; \
	  else echo "differs  $$view"; fi; \
	done > $(HANDOFF_COMPARE)
	cat $(HANDOFF_COMPARE)
