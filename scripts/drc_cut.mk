# drc-cut's bad input for markers that a deck reports once for every instance of their cell
# (scripts/eco_gds.mk holds drc-cut, drc-cut-bad and the run they share)

# The top's GDS with two cells added, each breaking a counted rule and placed twice, once where the
# check leaves markers out and once outside every exclusion (tests/cases/gen_drc_cut_instances_bad.py):
# a Passiv square for the main deck, one instance on the south cut line, and a SalBlock square for
# the maximal deck, one instance on that cut line in the margin of the first south tile. A deck
# reports each cell's markers once and names one of the two instances; the check must fail on the
# instance outside the exclusions of both cells, and on nothing else.
DRC_CUT_INSTANCES_PAS = ^marker: main rule/Pas\.a: [0-9]* at 1 places: (500\.500, 340\.500)$$
DRC_CUT_INSTANCES_SAL = ^marker: maximal rule/Sal\.a: [0-9]* at 1 places: (300\.150, 340\.150)$$

.PHONY: drc-cut-instances-bad drc-cut-instances
drc-cut-instances-bad: $(FINAL)/$(DESIGN_NAME).gds
	@mkdir -p $(DRC_CUT_DIR)
	@$(PYTHON) tests/cases/gen_drc_cut_instances_bad.py $< $(DRC_CUT_DIR)/instances_bad.gds
	@$(MAKE) --no-print-directory drc-cut-instances > $(DRC_CUT_DIR)/instances_bad.txt 2>&1; \
	  status=$$?; grep "^marker\|^drc-cut\|Pas\.a\|Sal\.a" $(DRC_CUT_DIR)/instances_bad.txt; missing=; \
	  for wanted in "$(DRC_CUT_INSTANCES_PAS)" "$(DRC_CUT_INSTANCES_SAL)"; do \
	    grep -q "$$wanted" $(DRC_CUT_DIR)/instances_bad.txt || missing="$$missing '$$wanted'"; \
	  done; \
	  if [ $$status -ne 0 ] && [ -z "$$missing" ] && [ $$(grep -c "^marker: " $(DRC_CUT_DIR)/instances_bad.txt) -eq 2 ] \
	     && grep -q "^drc-cut: FAIL [0-9]* markers of 2 rules " $(DRC_CUT_DIR)/instances_bad.txt; \
	  then echo "drc-cut-instances-bad: the two cells failed the check at their instances outside the exclusions, as they must"; \
	  else echo "drc-cut-instances-bad: FAIL not rejected on exactly Pas.a and Sal.a at the two instances outside the exclusions (missing:$$missing, exit $$status)"; exit 1; fi

drc-cut-instances:
	$(call drc_cut_run,$(DRC_CUT_DIR)/instances_bad.gds,$(FINAL)/$(DESIGN_NAME).def,$(DRC_CUT_DIR)/instances_bad)

checks-bad: $(if $(filter bpm_chip,$(LEVEL)),drc-cut-instances-bad)
