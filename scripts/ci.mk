# checks of a level's flow results against the CI rules
CI_STAGE ?= place
CI_ODB = $(if $(filter route,$(CI_STAGE)),$(RESULTS)/5_route.odb,$(RESULTS)/3_place.odb)
CI_DRC = $(RESULTS)/../../../../reports/ihp-sg13g2/$(DESIGN_NAME)/base/5_route_drc.rpt

.PHONY: flow-check ci

flow-check:
	@mkdir -p $(BUILD)/reports
	LIBS="$(SYNTH_LIBS)" ODB_FILE=$(CI_ODB) SDC_FILE=$(SDC_FILE) STAGE=$(CI_STAGE) \
	  REPORT=$(BUILD)/reports/flow_checks_$(CI_STAGE).txt FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_CMD) scripts/flow_checks.tcl > $(BUILD)/logs/flow_checks_$(CI_STAGE).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/flow_checks_$(CI_STAGE).log; exit 1; }
	$(PYTHON) scripts/check_flow.py --level $(LEVEL) --stage $(CI_STAGE) \
	  --report $(BUILD)/reports/flow_checks_$(CI_STAGE).txt $(if $(filter route,$(CI_STAGE)),--drc $(CI_DRC))

ci:
	bash scripts/ci.sh
