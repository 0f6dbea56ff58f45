LEVEL ?= electrode

PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PYTHON ?= python3
SHELL := /bin/bash

include tools/tools.mk
include tools/checks.mk

DESIGN_CONFIG := $(PROJECT)/flow/$(LEVEL)/config.mk
include $(DESIGN_CONFIG)
include $(PLATFORM_DIR)/config.mk

BUILD := $(PROJECT)/build/$(LEVEL)
STAMPS := $(BUILD)/stamps
WORK_HOME := $(BUILD)/orfs
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN_NAME)/base
TIMING_MODES ?= func shift capture
NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN_NAME).def
SCAN_DEF := $(BUILD)/scan/$(DESIGN_NAME).def
PLACED_DEF := $(BUILD)/place/$(DESIGN_NAME).def
CTS_DEF := $(BUILD)/cts/$(DESIGN_NAME).def
GRT_DEF := $(BUILD)/grt/$(DESIGN_NAME).def
ROUTED_DEF := $(BUILD)/route/$(DESIGN_NAME).def
FINAL := $(BUILD)/final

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
# the report and view scripts change no layout
FLOW_SCRIPTS = $(filter-out flow/common/report_timing.tcl flow/common/write_views.tcl,$(wildcard flow/common/*.tcl flow/common/*.mk flow/$(LEVEL)/*.tcl))
FLOORPLAN_INPUTS = $(NETLIST) $(DESIGN_CONFIG) $(FLOW_SCRIPTS) $(wildcard constraints/$(LEVEL)_*.sdc) $(VIEW_INPUTS)
LAYOUT_INPUTS = $(DESIGN_CONFIG) $(FLOW_SCRIPTS) $(VIEW_INPUTS)
SCAN_INPUTS = $(FLOORPLAN_DEF) $(LAYOUT_INPUTS)
PLACE_INPUTS = $(SCAN_DEF) $(LAYOUT_INPUTS)
CTS_INPUTS = $(PLACED_DEF) $(LAYOUT_INPUTS) $(wildcard constraints/$(LEVEL)_*.sdc)
GRT_INPUTS = $(CTS_DEF) $(LAYOUT_INPUTS)
ROUTE_INPUTS = $(GRT_DEF) $(LAYOUT_INPUTS)

# a stage whose report fails is built again
.DELETE_ON_ERROR:

.PHONY: synth floorplan scan place cts grt route final views early check-floorplan check-floorplan-bad clean-level FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
scan: $(RESULTS)/3_1_place_gp_skip_io.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(FINAL)/$(DESIGN_NAME).gds
views: $(BUILD)/views/$(DESIGN_NAME).lef

# hardened levels that this level places as blocks are brought up to date first
# The block's make starts from a clean environment, so that none of this level's exported settings leak into it.
views-%:
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME=$(FLOW_HOME) $(MAKE) --no-print-directory $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) LEVEL=$* views

$(STAMPS)/synth.sha: $(foreach level,$(HARDENED_LEVELS),views-$(level)) FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_PARAMETERS) $(SYNTH_LIBS) $(sort $(DONT_USE_CELLS)))

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),)

$(STAMPS)/scan.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,scan,$(SCAN_INPUTS),)

$(STAMPS)/place.sha: $(RESULTS)/3_1_place_gp_skip_io.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS),)

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,cts,$(CTS_INPUTS),)

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,grt,$(GRT_INPUTS),)

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,route,$(ROUTE_INPUTS),)


# stage helpers
# $(1) stage, $(2) database, $(3) DEF
define write_def
	@mkdir -p $(dir $(3)) $(BUILD)/reports
	ODB_FILE=$(2) DEF_FILE=$(3) $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(BUILD)/logs/$(1)_def.log 2>&1
endef

# $(1) stage, $(2) database, $(3) parasitics, $(4) corners
define report_timing
	for corner in $(4); do for mode in $(TIMING_MODES); do \
	  FLOW_HOME=$(FLOW_HOME) ODB_FILE=$(2) SDC_FILE=constraints/$(LEVEL)_$$mode.sdc CORNER=$$corner PARASITICS=$(3) SPEF_FILE=$(FINAL)/$(DESIGN_NAME).spef \
	    REPORT=$(BUILD)/reports/$(1)_timing_$${mode}_$$corner.rpt \
	    $(PNR_CMD) flow/common/report_timing.tcl > $(BUILD)/logs/$(1)_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(1)_timing_$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner:"; grep -E "^(wns|tns|hold|utilization|clock )" $(BUILD)/reports/$(1)_timing_$${mode}_$$corner.rpt; \
	done; done
endef

define start_clock
	@mkdir -p $(BUILD)/logs
	@date +%s > $(BUILD)/logs/$(1).start
endef

define stop_clock
	@echo "$(1): $$(( $$(date +%s) - $$(cat $(BUILD)/logs/$(1).start) )) s" | tee $(BUILD)/logs/$(1).time
endef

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

# global placement without pins, then the level's scan stitching hook
$(RESULTS)/3_1_place_gp_skip_io.odb: $(STAMPS)/scan.sha
	$(call start_clock,scan)
	$(FLOW) do-3_1_place_gp_skip_io
	$(call write_def,scan,$@,$(SCAN_DEF))
	$(call stop_clock,scan)

# pins, global and detailed placement, then setup repair on the placed wires
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(call start_clock,place)
	$(FLOW) do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@
	$(call write_def,place,$@,$(PLACED_DEF))
	$(call report_timing,place,$@,placement,slow)
	$(call stop_clock,place)

# clock trees, then the constraints again and setup and hold repair at both corners
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(call start_clock,cts)
	$(FLOW) do-cts
	$(call write_def,cts,$@,$(CTS_DEF))
	$(call report_timing,cts,$@,placement_tree,slow fast)
	$(call stop_clock,cts)

# global route with repair on its wires, and antenna repair
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(call start_clock,grt)
	$(FLOW) do-5_1_grt
	$(call write_def,grt,$@,$(GRT_DEF))
	grep -E "overflow|Total" $(WORK_HOME)/logs/ihp-sg13g2/$(DESIGN_NAME)/base/5_1_grt.log | tail -8
	$(call report_timing,grt,$@,global_routing,slow fast)
	$(call stop_clock,grt)

# detailed route, antenna repair and fill
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(call start_clock,route)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,route,$@,$(ROUTED_DEF))
	$(call stop_clock,route)

# seal ring from the kit's generator
# The generator draws its width along y, so it is given the die's height as its width.
ifdef SEAL_GDS
$(SEAL_GDS):
	@mkdir -p $(dir $@) $(BUILD)/logs
	cd $(dir $@) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$(word 4,$(DIE_AREA)) -rd height=$(word 3,$(DIE_AREA)) -rd output=$@ > $(BUILD)/logs/seal.log 2>&1
endif

# parasitics of the final database, without Liberty, bond pads from the kit's figures
define final_parasitics
	ODB_FILE=$(FINAL)/$(DESIGN_NAME).odb SPEF=$(FINAL)/$(DESIGN_NAME).spef$(if $(BOND_PADS),.raw) PLATFORM_DIR=$(PLATFORM_DIR) LIBS= \
	  $(PNR_CMD) scripts/level_parasitics.tcl > $(BUILD)/logs/final_parasitics.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/final_parasitics.log; exit 1; }
	$(if $(BOND_PADS),$(PYTHON) scripts/bond_pad_spef.py $(FINAL)/$(DESIGN_NAME).spef.raw $(FINAL)/$(DESIGN_NAME).spef)
endef

include scripts/base.mk
include scripts/eco_gds.mk
include scripts/drc_cut.mk

# metal-only change on the base's final database
# The flow variant eco starts from release 1.4's final database, checked against its checksum
# record, and ends in the flow's own final report and GDS merge. The top merges the patched
# partition's GDS and refills only the metal layers that the change altered.
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN_NAME)/eco
ECO_DIR := $(BUILD)/eco
PATCH_TABLE := flow/eco/$(LEVEL)_patch.csv
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco PROJECT=$(PROJECT) $(FLOW_TOOL_ARGS)
ECO_INPUTS = $(BASE_CHECKED) $(PATCH_TABLE) flow/eco/eco_patch.tcl tools/eco_route.tcl scripts/eco_table.py scripts/eco_wires.py \
  $(LAYOUT_INPUTS) $(SEAL_GDS) $(GDS_FILL_SCRIPT) $(ADDITIONAL_GDS) scripts/gds_dates.py scripts/eco_gds.mk

# a table that reconnects the CTRL write enable, which the base routes on Metal4, must be rejected
ECO_TABLE_BAD = $(ECO_DIR)/table_bad

.PHONY: eco-table-bad
eco-table-bad: $(BASE_CHECKED)
	@mkdir -p $(ECO_TABLE_BAD)
	@sed 's/^2,spare,spare_27_nand1,sg13g2_nand2_1,B,_01086_,/2,spare,spare_27_nand1,sg13g2_nand2_1,B,_00350_,/' \
	  flow/eco/electrode_patch.csv > $(ECO_TABLE_BAD)/electrode_patch.csv
	@$(PYTHON) scripts/eco_table.py $(ECO_TABLE_BAD)/electrode_patch.csv --def $(BASE_SRC)/build/electrode/final/electrode.def \
	  --touched $(ECO_TABLE_BAD)/touched.txt > $(ECO_TABLE_BAD)/check.log; status=$$?; cat $(ECO_TABLE_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL .*net _00350_: routed on Metal4" $(ECO_TABLE_BAD)/check.log; \
	then echo "eco-table-bad: the table that reconnects _00350_ was rejected, as it must be"; \
	else echo "eco-table-bad: FAIL the bad table was not rejected"; exit 1; fi

# copies of the final DEF with an untouched net moved and with a touched net raised to Metal4
# must both be rejected by the held-wire check
ECO_WIRES_BAD = $(ECO_DIR)/wires_bad
ECO_WIRES_LINE_moved = wiring differs
ECO_WIRES_LINE_metal4 = wiring changed on Metal4, above Metal3

.PHONY: eco-wires-bad eco-report
eco-wires-bad: $(FINAL)/$(DESIGN_NAME).gds
	@mkdir -p $(ECO_WIRES_BAD)
	@for fault in moved metal4; do \
	  net=$$($(PYTHON) tests/cases/eco_wires_bad.py --fault $$fault $(ECO_PATCHED_DEF) $(ECO_DIR)/touched.txt \
	    $(ECO_WIRES_BAD)/$$fault.def | sed -n 's/^eco_wires_bad: net \([^:]*\):.*/\1/p'); \
	  if [ -z "$$net" ]; then echo "eco-wires-bad: FAIL no $$fault copy was written"; exit 1; fi; \
	  $(PYTHON) scripts/eco_wires.py $(BASE_FINAL)/$(DESIGN_NAME).def $(ECO_WIRES_BAD)/$$fault.def --touched $(ECO_DIR)/touched.txt \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $(ECO_WIRES_BAD)/$$fault.txt; status=$$?; rm -f $(ECO_WIRES_BAD)/$$fault.def; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL net $$net: $(ECO_WIRES_LINE_$$fault)" $(ECO_WIRES_BAD)/$$fault.txt; \
	  then grep -m 1 "^FAIL net $$net" $(ECO_WIRES_BAD)/$$fault.txt; echo "eco-wires-bad: the $$fault net was rejected, as it must be"; \
	  else cat $(ECO_WIRES_BAD)/$$fault.txt; echo "eco-wires-bad: FAIL the $$fault net $$net was not rejected"; exit 1; fi; \
	done

# the change's report for the hand-off, after the level's whole sign-off run and the GDS comparison
ECO_SIGNOFF_REPORT ?= $(PROJECT)/build/signoff/$(LEVEL)/report.json
eco-report:
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/eco_report.py $(LEVEL) --table $(PATCH_TABLE) --gds-compare $(ECO_DIR)/gds_compare.txt --wires $(ECO_DIR)/wires.txt \
	  --signoff $(ECO_SIGNOFF_REPORT) $(if $(CORRECTED_AREAS),--corrections $(CORRECTED_AREAS)) -o $(HANDOFF)/$(DESIGN_NAME)_eco_report.rst
	$(call made_by,$(HANDOFF)/$(DESIGN_NAME)_eco_report.rst,make eco-report: scripts/eco_report.py from the patch table and the \
	  GDS comparison and the held-wire check of the level and its whole sign-off run's frozen figures)

# slack of every item against release 1.4's layout, timed by sign-off alone in the base build
SLACK_BASE = $(PROJECT)/build/signoff-base/$(LEVEL)
SLACK_BAD = $(ECO_DIR)/slack_bad

.PHONY: slack-compare slack-compare-bad
slack-compare: $(BASE_CHECKED)
	cd $(BASE_SRC) && $(CLEAN_ENV) signoff run signoff/$(LEVEL).toml --only slack --out $(SLACK_BASE) | tail -3
	$(PYTHON) scripts/slack_compare.py $(SLACK_BASE)/report.json $(ECO_SIGNOFF_REPORT) | tee $(ECO_DIR)/slack_compare.txt

# the same report with one setup item 0.1 ns lower must fail
slack-compare-bad:
	@mkdir -p $(SLACK_BAD)
	@$(PYTHON) -c "import json, re, sys; r = json.load(open(sys.argv[1])); i = next(i for i in r['checks']['slack']['items'] if i['name'].startswith('setup/')); \
	  i['text'] = re.sub(r'^(-?[0-9.]+)', lambda m: f'{float(m.group(1)) - 0.1:.4f}', i['text']); json.dump(r, open(sys.argv[2], 'w'))" \
	  $(ECO_SIGNOFF_REPORT) $(SLACK_BAD)/report.json
	@$(PYTHON) scripts/slack_compare.py $(ECO_SIGNOFF_REPORT) $(SLACK_BAD)/report.json > $(SLACK_BAD)/compare.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL setup/.* fell by 0.100 ns" $(SLACK_BAD)/compare.txt; \
	then grep -m 1 "^FAIL" $(SLACK_BAD)/compare.txt; echo "slack-compare-bad: the lowered setup item was found, as it must be"; \
	else cat $(SLACK_BAD)/compare.txt; echo "slack-compare-bad: FAIL the lowered setup item was not found"; exit 1; fi

# The top's pad ring and core ring corrections (flow/bpm_chip/ring_correction.tcl) follow the
# patch on its database. The held-wire check reads the patched database before them, and the
# GDS comparison allows a difference beyond Metal3 only inside the areas that they list.
ECO_PATCHED_ODB = $(if $(RING_CORRECTION_TCL),$(ECO_DIR)/patched.odb,$(ECO_RESULTS)/6_1_fill.odb)
ECO_PATCHED_DEF = $(if $(RING_CORRECTION_TCL),$(ECO_DIR)/patched.def,$(FINAL)/$(DESIGN_NAME).def)
CORRECTED_AREAS = $(if $(RING_CORRECTION_TCL),$(ECO_DIR)/corrected_areas.txt)

define ring_correction
	ODB_FILE=$(ECO_PATCHED_ODB) DEF_FILE=$(ECO_PATCHED_DEF) $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(BUILD)/logs/eco_patched_def.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/eco_patched_def.log; exit 1; }
	CORRECTION_ODB_IN=$(ECO_PATCHED_ODB) CORRECTION_ODB_OUT=$(ECO_RESULTS)/6_1_fill.odb CORRECTED_AREAS=$(CORRECTED_AREAS) \
	  $(PNR_CMD) $(RING_CORRECTION_TCL) > $(BUILD)/logs/ring_correction.log 2>&1 || { tail -30 $(BUILD)/logs/ring_correction.log; exit 1; }
	@grep "^ring_correction:" $(BUILD)/logs/ring_correction.log
endef

$(STAMPS)/eco.sha: $(BASE_CHECKED) $(SEAL_GDS) $(foreach level,$(HARDENED_LEVELS),views-$(level)) FORCE
	$(call stamp,eco,$(ECO_INPUTS),)

$(FINAL)/$(DESIGN_NAME).gds: $(STAMPS)/eco.sha
	$(call start_clock,eco)
	@$(MAKE) --no-print-directory base-check
	@rm -rf $(ECO_DIR) $(ECO_RESULTS) && mkdir -p $(ECO_DIR) $(ECO_RESULTS) $(BUILD)/reports
	$(PYTHON) scripts/eco_table.py $(PATCH_TABLE) --def $(BASE_FINAL)/$(DESIGN_NAME).def --touched $(ECO_DIR)/touched.txt
	BASE_ODB=$(BASE_FINAL)/$(DESIGN_NAME).odb PATCH_TABLE=$(PATCH_TABLE) TOUCHED=$(ECO_DIR)/touched.txt \
	  ECO_ODB=$(ECO_PATCHED_ODB) ECO_ROUTE_HOOK=tools/eco_route.tcl ECO_DRC_REPORT=$(ECO_DIR)/route_drc.rpt \
	  $(PNR_CMD) flow/eco/eco_patch.tcl > $(BUILD)/logs/eco.log 2>&1 || { tail -30 $(BUILD)/logs/eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/logs/eco.log
	@if [ -s $(ECO_DIR)/route_drc.rpt ]; then echo "eco: FAIL the router left violations, $(ECO_DIR)/route_drc.rpt"; exit 1; fi
	@if ! grep -q "^eco: antenna violations 0$$" $(BUILD)/logs/eco.log; then echo "eco: FAIL antenna violations after the route"; exit 1; fi
	$(if $(RING_CORRECTION_TCL),$(call ring_correction))
	cp $(BASE_FINAL)/$(DESIGN_NAME).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_FINAL)/$(DESIGN_NAME).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds
	@mkdir -p $(FINAL)
	cp $(ECO_RESULTS)/6_final.odb $(FINAL)/$(DESIGN_NAME).odb
	cp $(ECO_RESULTS)/6_final.def $(FINAL)/$(DESIGN_NAME).def
	cp $(ECO_RESULTS)/6_final.v $(FINAL)/$(DESIGN_NAME).v
	cp $(ECO_RESULTS)/6_final.sdc $(FINAL)/$(DESIGN_NAME).sdc
	$(PYTHON) scripts/eco_wires.py $(BASE_FINAL)/$(DESIGN_NAME).def $(ECO_PATCHED_DEF) --touched $(ECO_DIR)/touched.txt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $(ECO_DIR)/wires.txt || { cat $(ECO_DIR)/wires.txt; exit 1; }
	@tail -1 $(ECO_DIR)/wires.txt
	$(if $(GDS_FILL_SCRIPT),$(call eco_fill,$(ECO_RESULTS)/6_final.gds,$@),cp $(ECO_RESULTS)/6_final.gds $@)
	$(PYTHON) scripts/gds_dates.py $@
	$(call final_parasitics)
	$(call report_timing,final,$(FINAL)/$(DESIGN_NAME).odb,spef,slow fast)
	$(call stop_clock,eco)

# abstract and one timing view per corner, each in a session of its own
$(BUILD)/views/$(DESIGN_NAME).lef: $(FINAL)/$(DESIGN_NAME).gds $(VIEW_SDC) flow/common/write_views.tcl
	@mkdir -p $(BUILD)/views
	for corner in fast typ slow; do \
	  FLOW_HOME=$(FLOW_HOME) \
	  PROJECT=$(PROJECT) ODB_FILE=$(FINAL)/$(DESIGN_NAME).odb CORNER=$$corner VIEWS=$(BUILD)/views DESIGN_NAME=$(DESIGN_NAME) \
	    VIEW_SDC=$(VIEW_SDC) $(PNR_CMD) flow/common/write_views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

# the placement is the base's, which the metal-only change keeps
early: $(BASE_CHECKED)
	signoff run signoff/$(LEVEL).toml --early $(BASE_PLACED_DEF) --out $(PROJECT)/build/signoff-early/$(LEVEL)

CHECK_FLOORPLAN_electrode = scripts/check_floorplan.py
CHECK_FLOORPLAN_bpm_chip = scripts/check_floorplan_top.py
CHECK_FLOORPLAN = SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PYTHON) $(CHECK_FLOORPLAN_$(LEVEL))

check-floorplan: $(BASE_CHECKED)
	$(CHECK_FLOORPLAN) --def $(BASE_PLACED_DEF)

# the check must reject a placement that breaks the plan, and print a line for each fault
# The top's case also sets the first plan's core, 30 um lower.
FLOORPLAN_BAD_electrode = tests/cases/floorplan_bad
FLOORPLAN_BAD_bpm_chip = tests/cases/floorplan_bad_top
FLOORPLAN_BAD_SETTINGS_bpm_chip = CORE_AREA="380 380 4340 2100"
FLOORPLAN_BAD_LINES_bpm_chip = "^FAIL setting CORE_AREA: 380 380 4340 2100"

check-floorplan-bad:
	@mkdir -p $(BUILD)/logs
	@$(FLOORPLAN_BAD_SETTINGS_$(LEVEL)) $(CHECK_FLOORPLAN) --def $(FLOORPLAN_BAD_$(LEVEL)).def > $(BUILD)/logs/check_floorplan_bad.log; \
	  status=$$?; cat $(BUILD)/logs/check_floorplan_bad.log; missing=0; \
	  { cat $(FLOORPLAN_BAD_$(LEVEL)).expected; for line in $(FLOORPLAN_BAD_LINES_$(LEVEL)); do echo "$$line"; done; } > $(BUILD)/logs/check_floorplan_bad.expected; \
	  while read -r line; do \
	    grep -q -- "$$line" $(BUILD)/logs/check_floorplan_bad.log || { echo "missing: $$line"; missing=1; }; \
	  done < $(BUILD)/logs/check_floorplan_bad.expected; \
	  if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; \
	  then echo "check_floorplan rejected the bad floorplan of $(LEVEL), as it must"; \
	  else echo "check_floorplan did not reject the bad floorplan of $(LEVEL)"; exit 1; fi

# pin order table and document of the chip, from its final layout
PIN_ORDER_DIR = $(BUILD)/pin_order
PIN_ORDER = $(if $(filter bpm_chip,$(LEVEL)),,$(error the pin order is made for LEVEL=bpm_chip))$(PYTHON) flow/bpm_chip/pin_order.py --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --lef $(ELECTRODE_LEF) --core "$(CORE_AREA)"
PIN_ORDER_OUT = $(FINAL)/$(DESIGN_NAME).def --csv $(PIN_ORDER_DIR)/bpm_chip_pins.csv --rst $(PIN_ORDER_DIR)/pin_order.rst
PIN_ORDER_SWAP = pad_adc1_d5 pad_adc1_d4

.PHONY: pin-order pin-order-check pin-order-check-bad

pin-order: $(FINAL)/$(DESIGN_NAME).gds
	@mkdir -p $(PIN_ORDER_DIR)
	$(PIN_ORDER) $(PIN_ORDER_OUT)

# the committed table and document must be the ones the final layout gives
pin-order-check: $(FINAL)/$(DESIGN_NAME).gds
	@mkdir -p $(PIN_ORDER_DIR)
	$(PIN_ORDER) $(PIN_ORDER_OUT) --compare-csv views/bpm_chip_pins.csv --compare-rst doc/pin_order.rst

# a final layout with two pads of the south row swapped must fail, on those two rows alone
pin-order-check-bad: $(FINAL)/$(DESIGN_NAME).gds
	@mkdir -p $(PIN_ORDER_DIR)/bad
	sed -e 's/^\( *- \)$(word 1,$(PIN_ORDER_SWAP)) /\1SWAPPED /' -e 's/^\( *- \)$(word 2,$(PIN_ORDER_SWAP)) /\1$(word 1,$(PIN_ORDER_SWAP)) /' \
	  -e 's/^\( *- \)SWAPPED /\1$(word 2,$(PIN_ORDER_SWAP)) /' $(FINAL)/$(DESIGN_NAME).def > $(PIN_ORDER_DIR)/bad/$(DESIGN_NAME).def
	@$(PIN_ORDER) $(PIN_ORDER_DIR)/bad/$(DESIGN_NAME).def --compare-csv views/bpm_chip_pins.csv > $(PIN_ORDER_DIR)/bad/compare.log; \
	  status=$$?; cat $(PIN_ORDER_DIR)/bad/compare.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL pin order table: 2 of 93 rows differ" $(PIN_ORDER_DIR)/bad/compare.log \
	    && grep -q "^FAIL pin order row $(word 1,$(PIN_ORDER_SWAP)): built .*,south,14," $(PIN_ORDER_DIR)/bad/compare.log \
	    && grep -q "^FAIL pin order row $(word 2,$(PIN_ORDER_SWAP)): built .*,south,13," $(PIN_ORDER_DIR)/bad/compare.log; \
	  then echo "pin-order-check rejected the swapped pads, as it must"; \
	  else echo "pin-order-check did not reject the swapped pads"; exit 1; fi

clean-level:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(BUILD)/route \
	  $(FINAL) $(BUILD)/views $(STAMPS)

include scripts/ci.mk
include scripts/handoff.mk

# layout picture of the level, committed under runs/; fill shapes are left out
PICTURE = runs/$(if $(filter bpm_chip,$(LEVEL)),layout,$(LEVEL)_routed).png
PICTURE_WIDTH = $(if $(filter bpm_chip,$(LEVEL)),1600,700)
FILL_SHAPES = 1/22,5/22,8/22,10/22,30/22,50/22,67/22,126/22,134/22
.PHONY: picture picture-spares
picture: $(FINAL)/$(DESIGN_NAME).gds
	$(PYTHON) scripts/layout_picture.py $< $(PICTURE) --width $(PICTURE_WIDTH) --hide $(FILL_SHAPES)

# the same with each spare group outlined, from the hand-off's spare cell report
picture-spares: $(FINAL)/$(DESIGN_NAME).gds $(HANDOFF)/$(DESIGN_NAME)_spares.csv
	$(PYTHON) scripts/layout_picture.py $< runs/layout_spares_$(LEVEL).png --width $(PICTURE_WIDTH) --hide $(FILL_SHAPES) \
	  --spares $(HANDOFF)/$(DESIGN_NAME)_spares.csv
