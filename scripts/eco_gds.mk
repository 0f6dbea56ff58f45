# GDS of the metal-only change: fill, per-layer comparison with the base, strict antenna deck
BASE_GDS = $(BASE_FINAL)/$(DESIGN_NAME).gds
BASE_MERGED_GDS = $(BASE_SRC)/build/$(LEVEL)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base/6_final.gds
GDS_COMPARE = $(PYTHON) scripts/gds_compare.py --threads 4 --top $(DESIGN_NAME) $(if $(CORRECTED_AREAS),--corrected $(CORRECTED_AREAS))
GDS_CHECK_DIR ?= $(BUILD)/eco
GDS_COMPARE_NEW ?= $(FINAL)/$(DESIGN_NAME).gds

# fill of the patched merged GDS, $(1) merged GDS, $(2) filled GDS
# The metals that differ from the base's merged GDS are filled again, every other fill layer is
# the base's. A frozen layer that differs stops the fill.
define eco_fill
	@mkdir -p $(GDS_CHECK_DIR) $(BUILD)/logs
	$(GDS_COMPARE) $(BASE_MERGED_GDS) $(1) --refill $(GDS_CHECK_DIR)/refill.txt > $(GDS_CHECK_DIR)/merged_compare.txt 2>&1 \
	  || { cat $(GDS_CHECK_DIR)/merged_compare.txt; exit 1; }
	@grep -E "^(changed masks|gds-compare):" $(GDS_CHECK_DIR)/merged_compare.txt
	$(PYTHON) $(GDS_FILL_SCRIPT) $(1) $(2) --base $(BASE_GDS) --refill "$$(cat $(GDS_CHECK_DIR)/refill.txt)" \
	  > $(BUILD)/logs/gds_fill.log 2>&1 || { tail -20 $(BUILD)/logs/gds_fill.log; exit 1; }
	@grep -E "^(refilled|filled in)" $(BUILD)/logs/gds_fill.log
endef

.PHONY: gds-compare gds-compare-bad gds-compare-areas-bad antenna-strict antenna-strict-bad

# the level's final GDS against the base's, layer by layer
gds-compare: $(GDS_COMPARE_NEW)
	@mkdir -p $(GDS_CHECK_DIR)
	@$(GDS_COMPARE) $(BASE_GDS) $(GDS_COMPARE_NEW) > $(GDS_CHECK_DIR)/gds_compare.txt 2>&1; \
	  status=$$?; cat $(GDS_CHECK_DIR)/gds_compare.txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^gds-compare: PASS" $(GDS_CHECK_DIR)/gds_compare.txt; then exit 1; fi

# a copy of the final GDS with one Activ fill shape moved, or added where it has none, must fail
# and be named
gds-compare-bad: $(GDS_COMPARE_NEW)
	@mkdir -p $(GDS_CHECK_DIR)/bad
	$(PYTHON) tests/cases/gen_gds_activ_bad.py $(GDS_COMPARE_NEW) $(GDS_CHECK_DIR)/bad/$(DESIGN_NAME).gds
	@$(GDS_COMPARE) $(BASE_GDS) $(GDS_CHECK_DIR)/bad/$(DESIGN_NAME).gds > $(GDS_CHECK_DIR)/bad/gds_compare.txt 2>&1; \
	  status=$$?; cat $(GDS_CHECK_DIR)/bad/gds_compare.txt; rm -f $(GDS_CHECK_DIR)/bad/$(DESIGN_NAME).gds; \
	  if [ $$status -eq 1 ] && grep -q "^Activ.filler  *1/22 .*, frozen layer$$" $(GDS_CHECK_DIR)/bad/gds_compare.txt \
	    && grep -q "^gds-compare: FAIL frozen layers differ: Activ.filler$$" $(GDS_CHECK_DIR)/bad/gds_compare.txt; \
	  then echo "gds-compare-bad: the changed Activ fill shape was found, as it must be"; \
	  else echo "gds-compare-bad: FAIL the changed Activ fill shape was not reported as the only frozen difference"; exit 1; fi

# at the top, a copy of the final GDS with a TopMetal2 square at the die's centre, outside every
# area of the ring corrections, must fail on that layer alone
gds-compare-areas-bad: $(GDS_COMPARE_NEW)
	@test -n "$(CORRECTED_AREAS)" || { echo "gds-compare-areas-bad: FAIL level $(LEVEL) has no ring corrections"; exit 1; }
	@mkdir -p $(GDS_CHECK_DIR)/areas_bad
	$(PYTHON) tests/cases/gen_gds_square_bad.py $(GDS_COMPARE_NEW) $(GDS_CHECK_DIR)/areas_bad/$(DESIGN_NAME).gds 134 0
	@$(GDS_COMPARE) $(BASE_GDS) $(GDS_CHECK_DIR)/areas_bad/$(DESIGN_NAME).gds > $(GDS_CHECK_DIR)/areas_bad/gds_compare.txt 2>&1; \
	  status=$$?; grep -v "^corrected area" $(GDS_CHECK_DIR)/areas_bad/gds_compare.txt; rm -f $(GDS_CHECK_DIR)/areas_bad/$(DESIGN_NAME).gds; \
	  if [ $$status -eq 1 ] && grep -q "^TopMetal2.drawing  *134/0  *xor 1 polygons 100.000 um2 outside the corrected areas, frozen layer (Via3 and up)$$" $(GDS_CHECK_DIR)/areas_bad/gds_compare.txt \
	    && grep -q "^gds-compare: FAIL frozen layers differ: TopMetal2.drawing$$" $(GDS_CHECK_DIR)/areas_bad/gds_compare.txt; \
	  then echo "gds-compare-areas-bad: the TopMetal2 square outside the corrected areas was found, as it must be"; \
	  else echo "gds-compare-areas-bad: FAIL the square was not reported as the only frozen difference"; exit 1; fi

# strict antenna deck of the sign-off notes (section ihp-sg13g2)
# It counts a layer's area as protected only where a diode joins the net at that layer or below,
# and holds every net to the limit without a diode. The deck is written at run time from the
# kit's, and a run is reused while its GDS and deck have the checksums it was made from.
ANTENNA_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR ?= $(BUILD)/antenna
ANTENNA_BASE_DIR ?= $(ANTENNA_DIR)/base
ANTENNA_NEW_DIR ?= $(ANTENNA_DIR)/eco
ANTENNA_NEW_GDS ?= $(FINAL)/$(DESIGN_NAME).gds

# $(1) GDS, $(2) run folder
define antenna_deck
	@mkdir -p $(2)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT)'|" $(ANTENNA_KIT)/antenna.drc > $(2)/strict.drc
	@test $$(grep -c "area(d) > 0.16 ? 0 : area(#{var})\|put('has_diode', 0)\|\"d\" => diode, var =>" $(2)/strict.drc) -eq 3 \
	  || { echo "antenna-strict: FAIL the kit's antenna deck no longer takes the strict edits, $(2)/strict.drc"; exit 1; }
	@{ sha256sum < $(1); sha256sum < $(2)/strict.drc; } > $(2)/record.new
	@if [ -s $(2)/antenna.lyrdb ] && cmp -s $(2)/record.new $(2)/record; then \
	  rm $(2)/record.new; echo "antenna-strict: $(2) reused, made from the same GDS and deck"; \
	else \
	  rm -f $(2)/record $(2)/antenna.lyrdb; echo "antenna-strict: running the strict deck on $(1)"; began=$$(date +%s); \
	  klayout -b -r $(2)/strict.drc -rd input=$(1) -rd topcell=$(DESIGN_NAME) -rd report=$(2)/antenna.lyrdb -rd threads=4 \
	    > $(2)/antenna.log 2>&1 || { tail -20 $(2)/antenna.log; exit 1; }; \
	  echo "run time $$(( $$(date +%s) - began )) s" >> $(2)/antenna.log; \
	  test -s $(2)/antenna.lyrdb || { echo "antenna-strict: FAIL no report $(2)/antenna.lyrdb"; exit 1; }; \
	  mv $(2)/record.new $(2)/record; \
	fi
endef

antenna-strict: $(ANTENNA_NEW_GDS)
	$(call antenna_deck,$(BASE_GDS),$(ANTENNA_BASE_DIR))
	$(call antenna_deck,$(ANTENNA_NEW_GDS),$(ANTENNA_NEW_DIR))
	@$(PYTHON) scripts/antenna_compare.py $(ANTENNA_BASE_DIR)/antenna.lyrdb $(ANTENNA_NEW_DIR)/antenna.lyrdb \
	  > $(ANTENNA_DIR)/compare.txt 2>&1; status=$$?; cat $(ANTENNA_DIR)/compare.txt; exit $$status

# a copy of the base report with one finding added must fail
antenna-strict-bad:
	@mkdir -p $(ANTENNA_DIR)/bad
	$(PYTHON) tests/cases/gen_antenna_bad.py $(ANTENNA_BASE_DIR)/antenna.lyrdb $(ANTENNA_DIR)/bad/antenna.lyrdb
	@$(PYTHON) scripts/antenna_compare.py $(ANTENNA_BASE_DIR)/antenna.lyrdb $(ANTENNA_DIR)/bad/antenna.lyrdb \
	  > $(ANTENNA_DIR)/bad/compare.txt 2>&1; status=$$?; cat $(ANTENNA_DIR)/bad/compare.txt; \
	  if [ $$status -eq 1 ] && grep -q "^antenna-strict: FAIL 1 finding that the base lacks$$" $(ANTENNA_DIR)/bad/compare.txt; \
	  then echo "antenna-strict-bad: the added finding was found, as it must be"; \
	  else echo "antenna-strict-bad: FAIL the added finding was not reported"; exit 1; fi

# the kit's main and maximal decks outside the core of the top, where sign-off's drc check takes
# the pads as black boxes and leaves the maximal deck out (scripts/drc_cut.py)
DRC_CUT = $(PYTHON) scripts/drc_cut.py --top $(DESIGN_NAME) --threads 4
DRC_CUT_DIR ?= $(BUILD)/drc_cut

DRC_CUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

# A run is reused while the GDS, DEF, script and decks have the checksums it was made from.
# $(1) GDS, $(2) DEF, $(3) run folder
define drc_cut_run
	@mkdir -p $(3)
	@cat $(1) $(2) scripts/drc_cut.py scripts/tm2_wide_space.drc $(DRC_CUT_KIT)/ihp-sg13g2.drc \
	  $(DRC_CUT_KIT)/rule_decks/sg13g2_maximal.drc | sha256sum > $(3).record.new
	@if [ -s $(3)/summary.txt ] && cmp -s $(3).record.new $(3).record; then \
	  rm $(3).record.new; echo "drc-cut: $(3) reused, made from the same GDS, DEF, script and decks"; cat $(3)/summary.txt; \
	  tail -1 $(3)/summary.txt | grep -q "^drc-cut: PASS "; \
	else \
	  rm -f $(3).record $(3)/summary.txt; \
	  $(DRC_CUT) $(1) --def $(2) --out $(3); status=$$?; \
	  if [ -s $(3)/summary.txt ]; then mv $(3).record.new $(3).record; fi; exit $$status; \
	fi
endef

.PHONY: drc-cut drc-cut-bad
drc-cut: $(FINAL)/$(DESIGN_NAME).gds
	$(call drc_cut_run,$(FINAL)/$(DESIGN_NAME).gds,$(FINAL)/$(DESIGN_NAME).def,$(DRC_CUT_DIR)/final)

# release 1.4's top GDS, whose IOVDD pads abut the ADC groups' input pads, whose ring sides stand
# 3 um apart and whose north VSS strap is 32.74 um wide, must fail on each of the three rules
DRC_CUT_BAD_RULES = main rule/Cnt.b,maximal rule/Slt.c.TM1,own rule/TM2.bR
drc-cut-bad: $(BASE_CHECKED)
	@mkdir -p $(DRC_CUT_DIR)
	@$(MAKE) --no-print-directory drc-cut-base > $(DRC_CUT_DIR)/base.txt 2>&1; \
	  status=$$?; grep "^marker\|^drc-cut" $(DRC_CUT_DIR)/base.txt; missing=; \
	  for rule in $$(echo "$(DRC_CUT_BAD_RULES)" | tr ' ,' '_ '); do \
	    grep -q "^marker: $$(echo $$rule | tr _ ' '): " $(DRC_CUT_DIR)/base.txt || missing="$$missing $$rule"; \
	  done; \
	  if [ $$status -ne 0 ] && [ -z "$$missing" ] && grep -q "^drc-cut: FAIL " $(DRC_CUT_DIR)/base.txt; \
	  then echo "drc-cut-bad: release 1.4's top GDS failed on $(DRC_CUT_BAD_RULES), as it must"; \
	  else echo "drc-cut-bad: FAIL release 1.4's top GDS was not rejected on every rule (missing:$$missing, exit $$status)"; exit 1; fi

.PHONY: drc-cut-base
drc-cut-base:
	$(call drc_cut_run,$(BASE_GDS),$(BASE_FINAL)/$(DESIGN_NAME).def,$(DRC_CUT_DIR)/base)

# both join the top's own checks and their bad inputs
checks: $(if $(filter bpm_chip,$(LEVEL)),drc-cut)
checks-bad: $(if $(filter bpm_chip,$(LEVEL)),drc-cut-bad)
