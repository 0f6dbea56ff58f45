# checks of a level's flow results against the CI rules
CI_STAGE ?= place
# the routed layout is the metal-only change's, the placement the base's
CI_ODB = $(if $(filter route,$(CI_STAGE)),$(ECO_RESULTS)/6_final.odb,$(BASE_RESULTS)/3_place.odb)
CI_DRC = $(ECO_DIR)/route_drc.rpt
CI_MODES = func shift capture

.PHONY: flow-check flow-check-bad ci

# each mode with its own constraints, as sign-off times them
flow-check:
	@mkdir -p $(BUILD)/reports
	for mode in $(CI_MODES); do \
	  LIBS="$(SYNTH_LIBS)" ODB_FILE=$(CI_ODB) SDC_FILE=constraints/$(LEVEL)_$$mode.sdc SPEF_FILE=$(FINAL)/$(DESIGN_NAME).spef \
	    STAGE=$(CI_STAGE) REPORT=$(BUILD)/reports/flow_checks_$(CI_STAGE)_$$mode.txt FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_CMD) scripts/flow_checks.tcl > $(BUILD)/logs/flow_checks_$(CI_STAGE)_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/flow_checks_$(CI_STAGE)_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_flow.py --level $(LEVEL) --stage $(CI_STAGE) \
	  $(foreach mode,$(CI_MODES),--report $(mode)=$(BUILD)/reports/flow_checks_$(CI_STAGE)_$(mode).txt) \
	  $(if $(filter route,$(CI_STAGE)),--drc $(CI_DRC))

# the functional report with one endpoint more than signoff/pending lists must fail on that endpoint alone
FLOW_BAD = $(BUILD)/flow-check-bad
flow-check-bad:
	@rm -rf $(FLOW_BAD) && mkdir -p $(FLOW_BAD)
	$(PYTHON) tests/cases/gen_flow_bad.py $(BUILD)/reports/flow_checks_$(CI_STAGE)_func.txt $(FLOW_BAD)/flow_checks_$(CI_STAGE)_func.txt
	@$(PYTHON) scripts/check_flow.py --level $(LEVEL) --stage $(CI_STAGE) --report func=$(FLOW_BAD)/flow_checks_$(CI_STAGE)_func.txt \
	  $(foreach mode,$(filter-out func,$(CI_MODES)),--report $(mode)=$(BUILD)/reports/flow_checks_$(CI_STAGE)_$(mode).txt) \
	  $(if $(filter route,$(CI_STAGE)),--drc $(CI_DRC)) > $(FLOW_BAD)/check.txt 2>&1; status=$$?; \
	  grep "^FAIL\|^flow-$(LEVEL) " $(FLOW_BAD)/check.txt; \
	  if [ $$status -eq 1 ] && [ "$$(grep -c "^FAIL" $(FLOW_BAD)/check.txt)" -eq 1 ] \
	    && grep -q "^FAIL flow-$(LEVEL):unconstrained_endpoint:smp_extra in func$$" $(FLOW_BAD)/check.txt; \
	  then echo "flow-check-bad: the unlisted endpoint was rejected, as it must be"; \
	  else echo "flow-check-bad: FAIL the check did not reject the unlisted endpoint alone"; exit 1; fi

# The level's settings are exported to every recipe, so the driver starts from a clean environment.
CLEAN_ENV = env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp

ci:
	$(CLEAN_ENV) bash scripts/ci.sh

# every level from release 1.4's base through the metal-only change to GDS and its hand-off
# views, the whole sign-off run of each, then the project's own checks and the change's checks
# The strict antenna deck takes about an hour on each of the two top GDS, so it runs beside the
# top's sign-off run and is waited for at the end. It starts once the hand-off is written, because
# two makes that judge the same stage's inputs at once can both rebuild it.
ANTENNA_RUN = build/antenna-strict
.PHONY: signoff eco-checks
# SIGNOFF_ARGS=--release holds both runs to the release bars
signoff:
	$(CLEAN_ENV) $(MAKE) --no-print-directory final views synth LEVEL=electrode
	$(CLEAN_ENV) $(MAKE) --no-print-directory handoff HANDOFF_LEVELS=electrode
	$(CLEAN_ENV) signoff run signoff/electrode.toml $(SIGNOFF_ARGS) --out build/signoff/electrode || true
	$(CLEAN_ENV) $(MAKE) --no-print-directory final synth LEVEL=bpm_chip
	$(CLEAN_ENV) $(MAKE) --no-print-directory handoff
	@rm -f $(ANTENNA_RUN).status; \
	  { $(CLEAN_ENV) $(MAKE) --no-print-directory antenna-strict LEVEL=bpm_chip > $(ANTENNA_RUN).log 2>&1; \
	    echo $$? > $(ANTENNA_RUN).status; } &
	$(CLEAN_ENV) signoff run signoff/bpm_chip.toml $(SIGNOFF_ARGS) --out build/signoff/bpm_chip || true
	$(CLEAN_ENV) $(MAKE) --no-print-directory -k checks LEVEL=bpm_chip
	$(CLEAN_ENV) $(MAKE) --no-print-directory eco-checks
	@while [ ! -f $(ANTENNA_RUN).status ]; do sleep 30; done; grep -v "^make" $(ANTENNA_RUN).log; exit $$(cat $(ANTENNA_RUN).status)
	$(CLEAN_ENV) $(MAKE) --no-print-directory antenna-strict-bad LEVEL=bpm_chip
	$(PYTHON) scripts/signoff_summary.py build/signoff/electrode/report.json build/signoff/bpm_chip/report.json

# the metal-only change: table, held wires and GDS of each level with their bad inputs (at the
# top against the ring corrections' areas), then the change's reports into the hand-off
eco-checks:
	@for level in electrode bpm_chip; do \
	  $(CLEAN_ENV) $(MAKE) --no-print-directory gds-compare eco-wires-bad slack-compare eco-report LEVEL=$$level || exit 1; \
	done
	$(CLEAN_ENV) $(MAKE) --no-print-directory eco-table-bad gds-compare-bad slack-compare-bad LEVEL=electrode
	$(CLEAN_ENV) $(MAKE) --no-print-directory gds-compare-areas-bad LEVEL=bpm_chip
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --project $(PROJECT) --records '$(PROJECT)/build/*/handoff/made_by'

# the power breakdown must reject a table with a value it cannot read
power-breakdown-bad:
	@rm -rf build/power-breakdown-bad && mkdir -p build/power-breakdown-bad
	@if $(PYTHON) scripts/power_breakdown.py --level electrode --before tests/cases/power_bad.tsv \
	  --after tests/cases/power_bad.tsv --runs a,b -o build/power-breakdown-bad/out.rst > build/power-breakdown-bad/log 2>&1; \
	then echo "power-breakdown-bad: FAIL the bad table was read"; exit 1; \
	elif grep -q "^FAIL tests/cases/power_bad.tsv: line 3: unreadable power" build/power-breakdown-bad/log; \
	then grep "^FAIL" build/power-breakdown-bad/log; echo "power-breakdown-bad: the bad table was rejected, as it must be"; \
	else cat build/power-breakdown-bad/log; echo "power-breakdown-bad: FAIL rejected for another reason"; exit 1; fi
