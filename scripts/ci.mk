# checks of a level's flow results against the CI rules
CI_STAGE ?= place
CI_ODB = $(if $(filter route,$(CI_STAGE)),$(RESULTS)/6_final.odb,$(RESULTS)/3_place.odb)
CI_DRC = $(RESULTS)/../../../../reports/ihp-sg13g2/$(DESIGN_NAME)/base/5_route_drc.rpt
CI_MODES = func shift capture

.PHONY: flow-check ci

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

# The level's settings are exported to every recipe, so the driver starts from a clean environment.
CLEAN_ENV = env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp

ci:
	$(CLEAN_ENV) bash scripts/ci.sh

# every level from its sources to GDS and its hand-off views, the whole sign-off run of each,
# then the project's own checks
.PHONY: signoff
# SIGNOFF_ARGS=--release holds both runs to the release bars
signoff:
	$(CLEAN_ENV) $(MAKE) --no-print-directory final views LEVEL=electrode
	$(CLEAN_ENV) $(MAKE) --no-print-directory handoff HANDOFF_LEVELS=electrode
	$(CLEAN_ENV) signoff run signoff/electrode.toml $(SIGNOFF_ARGS) --out build/signoff/electrode || true
	$(CLEAN_ENV) $(MAKE) --no-print-directory final LEVEL=bpm_chip
	$(CLEAN_ENV) $(MAKE) --no-print-directory handoff
	$(CLEAN_ENV) signoff run signoff/bpm_chip.toml $(SIGNOFF_ARGS) --out build/signoff/bpm_chip || true
	$(CLEAN_ENV) $(MAKE) --no-print-directory -k checks LEVEL=bpm_chip
	$(PYTHON) scripts/signoff_summary.py build/signoff/electrode/report.json build/signoff/bpm_chip/report.json

# the power breakdown must reject a table with a value it cannot read
power-breakdown-bad:
	@rm -rf build/power-breakdown-bad && mkdir -p build/power-breakdown-bad
	@if $(PYTHON) scripts/power_breakdown.py --level electrode --before tests/cases/power_bad.tsv \
	  --after tests/cases/power_bad.tsv --runs a,b -o build/power-breakdown-bad/out.rst > build/power-breakdown-bad/log 2>&1; \
	then echo "power-breakdown-bad: FAIL the bad table was read"; exit 1; \
	elif grep -q "^FAIL tests/cases/power_bad.tsv: line 3: unreadable power" build/power-breakdown-bad/log; \
	then grep "^FAIL" build/power-breakdown-bad/log; echo "power-breakdown-bad: the bad table was rejected, as it must be"; \
	else cat build/power-breakdown-bad/log; echo "power-breakdown-bad: FAIL rejected for another reason"; exit 1; fi
