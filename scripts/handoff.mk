# hand-off folder

HANDOFF = $(PROJECT)/build/handoff
HANDOFF_LEVELS ?= electrode bpm_chip
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture
HANDOFF_WORK = $(BUILD)/handoff
MADE_BY = $(HANDOFF_WORK)/made_by
HANDOFF_ODB = $(FINAL)/$(DESIGN_NAME).odb

# the chip's pin order table and skew schedule, each made by a target of its own
PIN_ORDER_CSV ?= $(PROJECT)/build/bpm_chip/pin_order/bpm_chip_pins.csv
PIN_ORDER_GOAL ?= pin-order
SKEW_SCHEDULE_CSV ?= $(PROJECT)/build/checks/layout/flat/schedule.csv
SKEW_SCHEDULE_GOAL ?= skew-schedule

# The platform's extraction rules hold a single, nominal model. Sign-off takes max and min RC as
# its capacitance times 1.12 and 0.88 with resistance unchanged, so the slow and fast SPEF are the
# nominal one scaled alike.
RC_MODELS = typ 0
RC_NOTE = model 0 of rcx_patterns.rules of the platform (its only model and nominal: wire capacitance not scaled for the corner)
SPEF_CAPACITANCE_slow = 1.12
SPEF_CAPACITANCE_fast = 0.88
SCALED_CORNERS = slow fast

# the small text views that are committed under views/
COMMITTED_VIEWS ?= electrode.lef $(foreach corner,$(HANDOFF_CORNERS),electrode_$(corner).lib) \
  $(foreach level,electrode bpm_chip,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) bpm_chip_pins.csv

HANDOFF_ARGS = PIN_ORDER_CSV=$(PIN_ORDER_CSV) PIN_ORDER_GOAL=$(PIN_ORDER_GOAL) \
  SKEW_SCHEDULE_CSV=$(SKEW_SCHEDULE_CSV) SKEW_SCHEDULE_GOAL=$(SKEW_SCHEDULE_GOAL)

.PHONY: handoff handoff-level handoff-bad spef-scale-bad views-commit

# each level in a make of its own, then the manifest over the whole folder
handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  $(CLEAN_ENV) $(MAKE) --no-print-directory handoff-level LEVEL=$$level $(HANDOFF_ARGS) || exit 1; \
	done
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --project $(PROJECT) \
	  --records '$(PROJECT)/build/*/handoff/made_by'

# $(1) hand-off file, $(2) what made it, without commas
define made_by
	@mkdir -p $(MADE_BY) && printf '%s\n' "$(strip $(2))" > $(MADE_BY)/$(notdir $(1))
endef

# $(1) log, $(2) what failed
define session_failed
{ tail -20 $(1); echo "FAIL $(2), see $(1)"; exit 1; }
endef

# layout, with dates cleared so that the same layout gives the same file
$(HANDOFF)/$(DESIGN_NAME).gds: $(FINAL)/$(DESIGN_NAME).gds scripts/handoff_gds.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_gds.py $< $@
	$(call made_by,$@,make final LEVEL=$(LEVEL) (build/$(LEVEL)/final/$(DESIGN_NAME).gds$(if $(SEAL_GDS), with seal ring and chip fill)) \
	  with the dates of the library and its structures cleared and the elements of each structure sorted by scripts/handoff_gds.py)

# a written SDC, read back alone in a fresh session, must give no message and be written again unchanged
# $(1) SDC, $(2) what it holds
define sdc_readback
	CORNERS="$(HANDOFF_CORNERS)" ODB_FILE=$(HANDOFF_ODB) SDC_FILE=$(1) READBACK_SDC=$(basename $(1)).readback.sdc \
	  $(PNR_CMD) scripts/handoff_sdc_check.tcl > $(basename $(1)).readback.log 2>&1 \
	  || $(call session_failed,$(basename $(1)).readback.log,$(2) do not read back)
	@if grep -E "^\[(WARNING|ERROR)" $(basename $(1)).readback.log; then \
	  echo "FAIL $(2) read back with the messages above"; exit 1; fi
	@cmp $(1) $(basename $(1)).readback.sdc || { echo "FAIL $(2) change when read back and written again"; exit 1; }
endef

# one SDC a mode, written from the final database with the mode's constraints read behind the clock tree
$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(FINAL)/$(DESIGN_NAME).gds constraints/$(LEVEL)_%.sdc $(wildcard constraints/$(LEVEL)_*.sdc) \
  scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl scripts/handoff_text.py
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	CORNERS="$(HANDOFF_CORNERS)" ODB_FILE=$(HANDOFF_ODB) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/$(LEVEL)_$*.sdc \
	  OUT_SDC=$(HANDOFF_WORK)/$(DESIGN_NAME)_$*.sdc $(PNR_CMD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || $(call session_failed,$(HANDOFF_WORK)/sdc_$*.log,the $* constraints of $(LEVEL) could not be written)
	$(call sdc_readback,$(HANDOFF_WORK)/$(DESIGN_NAME)_$*.sdc,the written $* constraints of $(LEVEL))
	$(PYTHON) scripts/handoff_text.py $@ --source $(HANDOFF_WORK)/$(DESIGN_NAME)_$*.sdc \
	  --generator "make handoff: scripts/handoff_sdc.tcl, constraints/$(LEVEL)_$*.sdc on build/$(LEVEL)/final/$(DESIGN_NAME).odb"
	$(call made_by,$@,make handoff: scripts/handoff_sdc.tcl (write_sdc) from constraints/$(LEVEL)_$*.sdc on the final database \
	  with clocks propagated and wires extracted and the $(HANDOFF_CORNERS) libraries loaded. Read back by \
	  scripts/handoff_sdc_check.tcl without a message and written again unchanged)

# netlists, the nominal SPEF and, for a level without views of its own, its abstract
HANDOFF_LAYOUT = $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME)_lvs.v $(HANDOFF)/$(DESIGN_NAME)_typ.spef
HANDOFF_SCALED_SPEF = $(foreach corner,$(SCALED_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_LEF_SOURCE = $(if $(VIEW_SDC),$(BUILD)/views/$(DESIGN_NAME).lef,$(HANDOFF_WORK)/$(DESIGN_NAME).lef)

$(HANDOFF_LAYOUT) &: $(FINAL)/$(DESIGN_NAME).gds scripts/handoff_layout.tcl scripts/handoff_text.py
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_ODB) OUT_DIR=$(HANDOFF) PHYSICAL_CELLS="$(PHYSICAL_CELLS) sg13g2_antennanp" RC_MODELS="$(RC_MODELS)" \
	  OUT_LEF=$(if $(VIEW_SDC),,$(HANDOFF_LEF_SOURCE)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || $(call session_failed,$(HANDOFF_WORK)/layout.log,the netlists and parasitics of $(LEVEL) could not be written)
	for file in $(HANDOFF_LAYOUT); do $(PYTHON) scripts/handoff_text.py $$file || exit 1; done
	$(call made_by,$(DESIGN_NAME).v,make handoff: scripts/handoff_layout.tcl (write_verilog) from the final database \
	  without the cells that carry no logic: $(PHYSICAL_CELLS) sg13g2_antennanp)
	$(call made_by,$(DESIGN_NAME)_lvs.v,make handoff: scripts/handoff_layout.tcl (write_verilog -include_pwr_gnd) \
	  from the final database with every cell and its supply pins)
	$(call made_by,$(DESIGN_NAME)_typ.spef,make handoff: scripts/handoff_layout.tcl (extract_parasitics with couplings and write_spef) \
	  from the final database with model 0 of rcx_patterns.rules of the platform (its only model). Nominal RC unscaled \
	  as sign-off takes it at the typical corner. $(DESIGN_NAME)_slow.spef and $(DESIGN_NAME)_fast.spef are scaled from this file)

# slow and fast corners: the nominal SPEF with every capacitance scaled as sign-off scales it
$(HANDOFF_SCALED_SPEF): $(HANDOFF)/$(DESIGN_NAME)_%.spef: $(HANDOFF)/$(DESIGN_NAME)_typ.spef scripts/spef_scale.py
	$(PYTHON) scripts/spef_scale.py $< $@ --capacitance $(SPEF_CAPACITANCE_$*)
	$(call made_by,$@,make handoff: scripts/spef_scale.py from $(notdir $<) with every capacitance (ground and coupling \
	  and each net's total) times $(SPEF_CAPACITANCE_$*) and resistances unchanged. This is sign-off's $* corner \
	  ($(if $(filter slow,$*),max,min) RC: the nominal rules' capacitance times $(SPEF_CAPACITANCE_$*)))

# spare cells, for a later change in the metal layers alone
$(HANDOFF)/$(DESIGN_NAME)_spares.csv: $(FINAL)/$(DESIGN_NAME).gds scripts/handoff_spares.tcl scripts/handoff_text.py $(PATCH_TABLE)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_ODB) OUT_CSV=$(HANDOFF_WORK)/$(DESIGN_NAME)_spares.csv PATCH_TABLE=$(PATCH_TABLE) \
	  $(PNR_CMD) scripts/handoff_spares.tcl > $(HANDOFF_WORK)/spares.log 2>&1 \
	  || $(call session_failed,$(HANDOFF_WORK)/spares.log,the spare cells of $(LEVEL) could not be written)
	$(PYTHON) scripts/handoff_text.py $@ --source $(HANDOFF_WORK)/$(DESIGN_NAME)_spares.csv
	$(call made_by,$@,make handoff: scripts/handoff_spares.tcl from the final database and the patch table. Every spare cell (spare_*) \
	  with its role and master and group and its placement origin in um and orientation and whether the patch uses it and for what)

ifneq ($(VIEW_SDC),)

# partition: its abstract and timing views from make views
$(HANDOFF)/$(DESIGN_NAME).lef: $(BUILD)/views/$(DESIGN_NAME).lef scripts/handoff_text.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_text.py $@ --source $< --generator "make views LEVEL=$(LEVEL): flow/common/write_views.tcl (write_abstract_lef)"
	$(call made_by,$@,make views LEVEL=$(LEVEL): flow/common/write_views.tcl (write_abstract_lef -edge_detail 3) from the final database)

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(BUILD)/views/$(DESIGN_NAME).lef scripts/handoff_text.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_text.py $@ --source $(BUILD)/views/$(DESIGN_NAME)_$*.lib \
	  --generator "make views LEVEL=$(LEVEL): flow/common/write_views.tcl (write_timing_model), $* corner"
	$(call made_by,$@,make views LEVEL=$(LEVEL): flow/common/write_views.tcl (write_timing_model) from the final database \
	  with the $* corner alone in its session and $(notdir $(VIEW_SDC)) read without driving cells on wires extracted \
	  with model 0 of rcx_patterns.rules of the platform)

HANDOFF_FILES = $(HANDOFF)/$(DESIGN_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib)

else

# top: its own abstract, and a timing model for each mode and corner at its pads
SLOW_LIBRARY = $(basename $(notdir $(firstword $(SLOW_LIB_FILES))))

$(HANDOFF)/$(DESIGN_NAME).lef: $(HANDOFF)/$(DESIGN_NAME).v scripts/handoff_text.py
	$(PYTHON) scripts/handoff_text.py $@ --source $(HANDOFF_LEF_SOURCE) --generator "make handoff: scripts/handoff_layout.tcl (write_abstract_lef)"
	$(call made_by,$@,make handoff: scripts/handoff_layout.tcl (write_abstract_lef) from the final database)

# The board's driving cells are taken out of the constraints, because the model would count
# them into every arc that starts at an input.
$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN_NAME)_$(mode).sdc) \
  scripts/handoff_timing_model.tcl scripts/handoff_text.py
	@mode=$(word 1,$(subst _, ,$*)); \
	grep -v "^set_driving_cell .*-library $(SLOW_LIBRARY) " $(HANDOFF)/$(DESIGN_NAME)_$$mode.sdc > $(HANDOFF_WORK)/view_$*.sdc; \
	if grep "^set_driving_cell" $(HANDOFF_WORK)/view_$*.sdc; then \
	  echo "FAIL driving cells above name another library than $(SLOW_LIBRARY)"; exit 1; fi
	CORNER=$(word 2,$(subst _, ,$*)) RC_MODEL=0 ODB_FILE=$(HANDOFF_ODB) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_SDC=$(HANDOFF_WORK)/view_$*.sdc LIBRARY_NAME=$(DESIGN_NAME)_$* OUT_LIB=$(HANDOFF_WORK)/$(DESIGN_NAME)_$*.lib \
	  $(PNR_CMD) scripts/handoff_timing_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || $(call session_failed,$(HANDOFF_WORK)/model_$*.log,the $* timing model of $(LEVEL) could not be written)
	$(PYTHON) scripts/handoff_text.py $@ --source $(HANDOFF_WORK)/$(DESIGN_NAME)_$*.lib \
	  --generator "make handoff: scripts/handoff_timing_model.tcl (write_timing_model), $(subst _, mode ,$*) corner"
	$(call made_by,$@,make handoff: scripts/handoff_timing_model.tcl (write_timing_model) from the final database \
	  with the $(word 2,$(subst _, ,$*)) corner alone in its session and $(DESIGN_NAME)_$(word 1,$(subst _, ,$*)).sdc read \
	  without the set_driving_cell lines of $(SLOW_LIBRARY) on wires extracted with $(RC_NOTE))

# copies of files made by other targets
# $(1) hand-off file, $(2) source, $(3) make target that makes the source
define handoff_copy
	$(if $(3),$(MAKE) --no-print-directory $(3) LEVEL=$(LEVEL))
	@test -f $(2) || { echo "FAIL $(2) is missing$(if $(3), after make $(3) LEVEL=$(LEVEL))"; exit 1; }
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_text.py $(1) --source $(2)
	$(call made_by,$(1),make $(3) LEVEL=$(LEVEL) ($(patsubst $(PROJECT)/%,%,$(2))) copied unchanged)
endef

$(HANDOFF)/$(notdir $(PIN_ORDER_CSV)): FORCE
	$(call handoff_copy,$@,$(PIN_ORDER_CSV),$(PIN_ORDER_GOAL))

$(HANDOFF)/$(notdir $(SKEW_SCHEDULE_CSV)): FORCE
	$(call handoff_copy,$@,$(SKEW_SCHEDULE_CSV),$(SKEW_SCHEDULE_GOAL))

HANDOFF_FILES = $(HANDOFF)/$(DESIGN_NAME).lef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(mode)_$(corner).lib)) \
  $(HANDOFF)/$(notdir $(PIN_ORDER_CSV)) $(HANDOFF)/$(notdir $(SKEW_SCHEDULE_CSV))

endif

HANDOFF_FILES += $(HANDOFF)/$(DESIGN_NAME).gds $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN_NAME)_$(mode).sdc) $(HANDOFF_LAYOUT) $(HANDOFF_SCALED_SPEF) \
  $(HANDOFF)/$(DESIGN_NAME)_spares.csv

handoff-level: $(HANDOFF_FILES)

# small text views into views/, all or none
views-commit:
	@missing=0; for view in $(COMMITTED_VIEWS); do \
	  [ -f $(HANDOFF)/$$view ] || { echo "FAIL build/handoff/$$view is missing (make handoff)"; missing=1; }; \
	done; exit $$missing
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) views/

# each hand-off check must reject its bad input, and say why
HANDOFF_BAD_DIR = $(PROJECT)/build/handoff-bad
PARTITION_WORK = $(PROJECT)/build/electrode/handoff

handoff-bad: LAYOUT_BAD_DIR = $(HANDOFF_BAD_DIR)
handoff-bad: spef-scale-bad
	@[ -f $(HANDOFF)/electrode_func.sdc ] && [ -f $(HANDOFF)/electrode.gds ] \
	  || { echo "FAIL the bad inputs are made from the partition's hand-off files (make handoff HANDOFF_LEVELS=electrode)"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/records $(HANDOFF_BAD_DIR)/folder
	@sed 's/reg_addr\[0\]/reg_adress[0]/' $(PARTITION_WORK)/electrode_func.sdc > $(HANDOFF_BAD_DIR)/renamed_port.sdc
	@sed '0,/-period 6.6660/s//-period 6.666/' $(PARTITION_WORK)/electrode_func.sdc > $(HANDOFF_BAD_DIR)/rewritten.sdc
	@cp constraints/electrode_func.sdc $(HANDOFF_BAD_DIR)/sourcing.sdc
	@sed '2i # from /work/electrode/views' $(HANDOFF)/electrode_func.sdc > $(HANDOFF_BAD_DIR)/absolute_path.sdc
	@head -c 4000 $(HANDOFF)/electrode.gds > $(HANDOFF_BAD_DIR)/truncated.gds
	@cp $(HANDOFF)/electrode_func.sdc $(HANDOFF)/electrode_shift.sdc $(HANDOFF_BAD_DIR)/folder/
	@echo "make handoff" > $(HANDOFF_BAD_DIR)/records/electrode_func.sdc
	$(call expect_rejection,sdc-renamed-port,$(CLEAN_ENV) $(MAKE) --no-print-directory handoff-sdc-readback \
	  LEVEL=electrode READBACK_INPUT=$(HANDOFF_BAD_DIR)/renamed_port.sdc,^FAIL .* read back with the messages above)
	$(call expect_rejection,sdc-rewritten,$(CLEAN_ENV) $(MAKE) --no-print-directory handoff-sdc-readback \
	  LEVEL=electrode READBACK_INPUT=$(HANDOFF_BAD_DIR)/rewritten.sdc,^FAIL .* change when read back and written again)
	$(call expect_rejection,sdc-sourcing,$(CLEAN_ENV) $(MAKE) --no-print-directory handoff-sdc-readback \
	  LEVEL=electrode READBACK_INPUT=$(HANDOFF_BAD_DIR)/sourcing.sdc,^FAIL .* sources another file)
	$(call expect_rejection,text-absolute-path,$(PYTHON) scripts/handoff_text.py $(HANDOFF_BAD_DIR)/absolute_path.sdc,holds an absolute path)
	$(call expect_rejection,gds-truncated,$(PYTHON) scripts/handoff_gds.py $(HANDOFF_BAD_DIR)/truncated.gds $(HANDOFF_BAD_DIR)/out.gds,^FAIL .*truncated.gds)
	$(call expect_rejection,manifest-unrecorded,$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_BAD_DIR)/folder \
	  --records $(HANDOFF_BAD_DIR)/records --project $(PROJECT),^FAIL .*electrode_shift.sdc has no record)
	$(call expect_rejection,pin-order-missing,$(CLEAN_ENV) $(MAKE) --no-print-directory \
	  $(HANDOFF_BAD_DIR)/folder/$(notdir $(PIN_ORDER_CSV)) LEVEL=bpm_chip HANDOFF=$(HANDOFF_BAD_DIR)/folder \
	  PIN_ORDER_CSV=$(HANDOFF_BAD_DIR)/none/$(notdir $(PIN_ORDER_CSV)) PIN_ORDER_GOAL=,^FAIL .*$(notdir $(PIN_ORDER_CSV)) is missing)

# the SPEF scaling must reject a file it cannot read, on each fault, and leave no output behind
SPEF_SCALE_BAD_DIR = $(PROJECT)/build/spef-scale-bad
SPEF_SCALE_BAD = $(PYTHON) scripts/spef_scale.py tests/cases/spef_scale_bad.spef $(SPEF_SCALE_BAD_DIR)/scaled.spef --capacitance 1.12

spef-scale-bad: LAYOUT_BAD_DIR = $(SPEF_SCALE_BAD_DIR)
spef-scale-bad:
	@rm -rf $(SPEF_SCALE_BAD_DIR) && mkdir -p $(SPEF_SCALE_BAD_DIR)
	$(call expect_rejection,spef-scale-unit,$(SPEF_SCALE_BAD),^FAIL .*spef_scale_bad.spef: line 12: unknown \*C_UNIT 1 NF)
	$(call expect_rejection,spef-scale-cap,$(SPEF_SCALE_BAD),^FAIL .*spef_scale_bad.spef: line 31: malformed \*CAP line)
	@if ls $(SPEF_SCALE_BAD_DIR)/scaled.spef* 2> /dev/null; then echo "spef-scale-bad: FAIL a rejected file left the output above"; exit 1; fi

# the readback of one SDC, for the rejections above
.PHONY: handoff-sdc-readback
handoff-sdc-readback:
	$(call sdc_readback,$(READBACK_INPUT),the constraints of $(notdir $(READBACK_INPUT)))
