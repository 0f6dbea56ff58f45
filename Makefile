LEVEL ?= electrode

PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PYTHON ?= python3
SHELL := /bin/bash

include tools/tools.mk

DESIGN_CONFIG := $(PROJECT)/flow/$(LEVEL)/config.mk
include $(DESIGN_CONFIG)
include $(PLATFORM_DIR)/config.mk

BUILD := $(PROJECT)/build/$(LEVEL)
STAMPS := $(BUILD)/stamps
WORK_HOME := $(BUILD)/orfs
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN_NAME)/base
TIMING_MODES ?= func shift
NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN_NAME).def
PLACED_DEF := $(BUILD)/place/$(DESIGN_NAME).def

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=base PROJECT=$(PROJECT) $(FLOW_TOOL_ARGS)

# content stamps
# A stage reruns when the hash of its inputs and settings changes, never because of a file date.
# Each stamp is taken after the stage before it is up to date, from that stage's netlist or DEF.
# $(1) stage, $(2) input files, $(3) settings
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(sort $(abspath $(2))); echo '$(strip $(3))'; } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; \
	  else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; echo "$(1): inputs changed"; fi
endef

VIEW_INPUTS = $(SYNTH_LIBS) $(ADDITIONAL_LEFS) $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_FAST_LIBS)
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) $(DESIGN_CONFIG) tools/synth.tcl tools/tools.mk $(wildcard constraints/$(LEVEL)_*.sdc) $(VIEW_INPUTS)
FLOORPLAN_INPUTS = $(NETLIST) $(DESIGN_CONFIG) $(wildcard flow/common/*.tcl flow/$(LEVEL)/*.tcl) $(wildcard constraints/$(LEVEL)_*.sdc) $(VIEW_INPUTS)
PLACE_INPUTS = $(FLOORPLAN_DEF) $(DESIGN_CONFIG) $(wildcard flow/common/*.tcl flow/$(LEVEL)/*.tcl) $(VIEW_INPUTS)

.PHONY: synth floorplan place views early check-floorplan check-floorplan-bad clean-level FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
views: $(BUILD)/views/$(DESIGN_NAME).lef

# hardened levels that this level places as blocks are brought up to date first
# The block's make starts from a clean environment, so that none of this level's exported settings leak into it.
views-%:
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME=$(FLOW_HOME) $(MAKE) --no-print-directory $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) LEVEL=$* views

$(STAMPS)/synth.sha: $(foreach level,$(HARDENED_LEVELS),views-$(level)) FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_PARAMETERS) $(SYNTH_LIBS) $(sort $(DONT_USE_CELLS)))

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),)

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS),)

# synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/synth $(BUILD)/logs $(RESULTS)
	@date +%s > $(BUILD)/logs/synth.start
	export TOOL_THREADS=$(TOOL_THREADS) DESIGN_NAME=$(DESIGN_NAME) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  RTL_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(HARDENED_LEVELS)" SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  DONT_USE_CELLS="$(sort $(DONT_USE_CELLS))" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$(NETLIST); \
	  $(SYNTH_CMD) > $(BUILD)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/logs/synth.log; exit 1; }
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	@echo "synth: $$(( $$(date +%s) - $$(cat $(BUILD)/logs/synth.start) )) s" | tee $(BUILD)/logs/synth.time

# floorplan, macros, pins, grid, scan flops
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@date +%s > $(BUILD)/logs/floorplan.start
	$(FLOW) do-floorplan
	@mkdir -p $(dir $(FLOORPLAN_DEF))
	ODB_FILE=$@ DEF_FILE=$(FLOORPLAN_DEF) $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(BUILD)/logs/floorplan_def.log 2>&1
	@echo "floorplan: $$(( $$(date +%s) - $$(cat $(BUILD)/logs/floorplan.start) )) s" | tee $(BUILD)/logs/floorplan.time

# global and detailed placement, then setup repair on the placed wires
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	@date +%s > $(BUILD)/logs/place.start
	$(FLOW) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@
	@mkdir -p $(dir $(PLACED_DEF)) $(BUILD)/reports
	ODB_FILE=$@ DEF_FILE=$(PLACED_DEF) $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(BUILD)/logs/place_def.log 2>&1
	for mode in $(TIMING_MODES); do \
	  FLOW_HOME=$(FLOW_HOME) ODB_FILE=$@ SDC_FILE=constraints/$(LEVEL)_$$mode.sdc REPORT=$(BUILD)/reports/place_timing_$$mode.rpt \
	    $(PNR_CMD) flow/common/report_timing.tcl > $(BUILD)/logs/place_timing_$$mode.log 2>&1 || exit 1; \
	  echo "$$mode:"; grep -E "^(wns|tns|utilization)" $(BUILD)/reports/place_timing_$$mode.rpt; \
	done
	@echo "place: $$(( $$(date +%s) - $$(cat $(BUILD)/logs/place.start) )) s" | tee $(BUILD)/logs/place.time

# abstract and one timing view per corner, each in a session of its own
$(BUILD)/views/$(DESIGN_NAME).lef: $(RESULTS)/3_place.odb $(VIEW_SDC)
	@mkdir -p $(BUILD)/views
	for corner in fast typ slow; do \
	  FLOW_HOME=$(FLOW_HOME) \
	  PROJECT=$(PROJECT) ODB_FILE=$(RESULTS)/3_place.odb CORNER=$$corner VIEWS=$(BUILD)/views DESIGN_NAME=$(DESIGN_NAME) \
	    VIEW_SDC=$(VIEW_SDC) $(PNR_CMD) flow/common/write_views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

early: $(RESULTS)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) --out $(PROJECT)/build/signoff-early/$(LEVEL)

CHECK_FLOORPLAN = SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PYTHON) scripts/check_floorplan.py

check-floorplan: $(RESULTS)/3_place.odb
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF)

# the check must reject a placement that breaks the plan, and name what it breaks
check-floorplan-bad:
	@mkdir -p $(BUILD)/logs
	@$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def > $(BUILD)/logs/check_floorplan_bad.log; \
	  status=$$?; cat $(BUILD)/logs/check_floorplan_bad.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL macro .* is in R180" $(BUILD)/logs/check_floorplan_bad.log \
	    && grep -q "^FAIL pin adc_d\[0\] is not on the south edge" $(BUILD)/logs/check_floorplan_bad.log; \
	  then echo "check_floorplan rejected the bad floorplan, as it must"; \
	  else echo "check_floorplan did not reject the bad floorplan"; exit 1; fi

clean-level:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/views $(STAMPS)
