# the including makefile keeps its own default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECK_THREADS ?= 4
CHECK_SECONDS ?= 3600
CHECK_PNR = timeout $(CHECK_SECONDS) $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)
CHECK_SIM = timeout $(CHECK_SECONDS) $(SIM_EXE) sim --threads $(CHECK_THREADS)

# the equivalence checker refuses paths through the build link, so everything here uses the real path
CHECKS = $(realpath $(shell mkdir -p $(PROJECT)/build && echo $(PROJECT)/build))/checks
CHECK_DIR = $(CHECKS)/$(LEVEL)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]
design_info = $(shell $(PYTHON) $(PROJECT)/scripts/design_info.py $(PROJECT)/designs/$(LEVEL).json $(1))

.PHONY: checks checks-bad equiv equiv-bad equiv-capture equiv-capture-bad check-stage-bad \
  reset-xprop reset-xprop-bad scan-shift scan-shift-bad \
  flat-views flat-sessions flat-timing clock-tree skew-schedule hold-buffers channels utilization \
  ir-drop layout-checks layout-checks-bad spare-cells spare-cells-level spare-cells-bad

checks: equiv equiv-capture reset-xprop restart-spacing scan-shift scan-capture layout-checks
checks-bad: equiv-bad equiv-capture-bad check-stage-bad reset-xprop-bad restart-spacing-bad scan-shift-bad scan-capture-bad layout-checks-bad

# stage that the checks read
# The database is chosen by its stage's name and never by file date, because a synthesis rerun
# that gives the same netlist leaves 1_synth.odb newer than every later database. CHECK_STAGE
# takes a database's name (4_cts) or the make target of its stage (cts).
STAGE_NAMES = synth:1_synth floorplan:2_floorplan place:3_place cts:4_cts grt:5_1_grt route:5_route final:6_final
FLOW_STAGES = $(foreach name,$(STAGE_NAMES),$(lastword $(subst :, ,$(name))))
CHECK_STAGE ?= 6_final
stage_named = $(or $(patsubst $(CHECK_STAGE):%,%,$(filter $(CHECK_STAGE):%,$(STAGE_NAMES))),$(CHECK_STAGE))
check_database = $(if $(and $(filter 1,$(words $(stage_named))),$(filter $(stage_named),$(FLOW_STAGES))),$(stage_named),\
  $(error CHECK_STAGE=$(CHECK_STAGE) names none of the stages $(STAGE_NAMES)))

# $(1) results folder, sets odb in the shell to the named database or fails
stage_database = odb=$(1)/$(check_database).odb; \
  if [ ! -f "$$odb" ]; then echo "FAIL no database of stage $(CHECK_STAGE): $$odb"; exit 1; fi

# $(1) results folder, $(2) netlist to write, $(3) edit of the database, $(4) settings of the edit
define write_stage_netlist
	@$(call stage_database,$(1)); \
	echo "netlist of $$odb"; echo "$$odb" > $(2).database; \
	$(4) ODB_FILE=$$odb NETLIST=$(2) PHYSICAL_CELLS="$(PHYSICAL_CELLS)" NETLIST_EDIT=$(3) \
	  $(CHECK_PNR) $(PROJECT)/scripts/write_netlist.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; echo "FAIL the netlist of $$odb could not be written"; exit 1; }
endef

# a synthesized database newer than the named one must not be read, and a missing one must fail
STAGE_BAD_DIR = $(CHECKS)/stage_bad

check-stage-bad:
	@rm -rf $(STAGE_BAD_DIR) && mkdir -p $(STAGE_BAD_DIR)
	@for stage in $(FLOW_STAGES); do touch -d '1 hour ago' $(STAGE_BAD_DIR)/$$stage.odb; done; \
	touch $(STAGE_BAD_DIR)/1_synth.odb
	@chosen=$$( $(call stage_database,$(STAGE_BAD_DIR)); echo $$odb ); \
	if [ "$$chosen" != $(STAGE_BAD_DIR)/$(check_database).odb ]; then \
	  echo "check-stage-bad: FAIL $$chosen was chosen for stage $(CHECK_STAGE)"; exit 1; fi; \
	echo "$(check_database).odb chosen beside a newer 1_synth.odb"
	@rm $(STAGE_BAD_DIR)/$(check_database).odb; \
	missing=$$( $(call stage_database,$(STAGE_BAD_DIR)); echo "chose $$odb" ); \
	if [ $$? = 0 ] || ! echo "$$missing" | grep -q "^FAIL no database"; then \
	  echo "check-stage-bad: FAIL a missing $(check_database).odb gave: $$missing"; exit 1; fi; \
	echo "$$missing"; echo "check-stage-bad: the missing database was found, as it must be"

# equivalence

EQUIV_DIR = $(CHECK_DIR)/equiv
EQUIV_LIBS = $(filter-out $(foreach level,$(HARDENED_LEVELS),%/$(level)_slow.lib),$(SYNTH_LIBS))
PHYSICAL_CELLS = bondpad_* sg13g2_Corner sg13g2_Filler* sg13g2_IOPadVdd sg13g2_IOPadVss \
  sg13g2_IOPadIOVdd sg13g2_IOPadIOVss sg13g2_fill_* sg13g2_decap_*
EQUIV_BAD_PATCH = tests/cases/equiv_$(LEVEL).patch

# The checker compares pads at their pins, so the constants on scan_en and test_mode would stop
# at the pads. Both sides therefore get each signal pad as a wire from its outside to its inside.
EQUIV_WIRE_CELLS = sg13g2_IOPadIn:pad:p2c sg13g2_IOPadOut16mA:c2p:pad

# modes of the proofs
EQUIV_CONSTANTS_func = {scan_en: 0, test_mode: 0}
EQUIV_CLOCKS_func = $(call design_info,clocks)

# In capture every domain runs on core_clk through its test clock multiplexer, falling-edge
# registers included, so core_clk is the only clock. The DCO and SCK pins stay free inputs, and
# a register that still follows one of them is found. No reset is named, so that every state
# that shift can load is a start.
EQUIV_CONSTANTS_capture = {scan_en: 0, test_mode: 1}
EQUIV_CLOCKS_capture = core_clk

# $(1) work folder, $(2) edit of the database, $(3) settings of the edit
define equiv_netlist
	@rm -rf $(1) && mkdir -p $(1)/in
	$(call write_stage_netlist,$(call level_results,$(LEVEL)),$(1)/netlist.v,$(2),$(3))
	$(PYTHON) $(PROJECT)/scripts/prepare_netlist.py $(1)/netlist.v $(1)/in/net.v --top $(DESIGN_NAME) \
	  --remove-port scan_out $(addprefix --wire-cell ,$(EQUIV_WIRE_CELLS))
endef

# $(1) folder that holds rtl/, $(2) work folder whose in/net.v holds the netlist, $(3) mode
define equiv_prove
	cd $(2) && $(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(HARDENED_LEVELS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --remove-port scan_out --findings in/ref.findings --threads $(CHECK_THREADS) -o in/golden.v \
	  $(addprefix $(1)/,$(call design_info,files)) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
	$(PYTHON) $(PROJECT)/scripts/prepare_netlist.py $(2)/in/golden.v $(2)/in/ref.v --top $(DESIGN_NAME) \
	  $(addprefix --wire-cell ,$(EQUIV_WIRE_CELLS))
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/golden.v.boxes']" \
	  "  - ['in/net.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: $(call yaml_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call yaml_list,$(EQUIV_CLOCKS_$(3)))" \
	  "control_rule: off" \
	  "constants: $(EQUIV_CONSTANTS_$(3))" \
	  "threads: $(CHECK_THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(2)/job.yaml
	cd $(2) && { start=$$(date +%s); $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.status; \
	  echo "$$(( $$(date +%s) - start )) s" > eqcheck.time; }
	@grep -h "Verdict\|Found difference for" $(2)/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || echo "no verdict in $(2)/eqcheck.out"
endef

# $(1) work folder, $(2) the exit that passes, $(3) line for a pass, $(4) line for a failure
define equiv_expect
	@status=$$(cat $(1)/eqcheck.status); \
	if [ "$$status" = $(2) ]; then echo "$(3) ($$(cat $(1)/eqcheck.time))"; else echo "$(4), exit $$status"; exit 1; fi
endef

equiv:
	$(call equiv_netlist,$(EQUIV_DIR))
	$(call equiv_prove,$(PROJECT),$(EQUIV_DIR),func)
	$(call equiv_expect,$(EQUIV_DIR),0,equiv: PASS $(LEVEL),equiv: FAIL $(LEVEL))

# a copy of the RTL with one patched operator must be found unequal (exit 1) to the same netlist
equiv-bad: equiv
	@rm -rf $(EQUIV_DIR)_bad && mkdir -p $(EQUIV_DIR)_bad/in
	cp -r rtl $(EQUIV_DIR)_bad/rtl
	patch -s -p1 -d $(EQUIV_DIR)_bad < $(EQUIV_BAD_PATCH)
	cp $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)_bad/in/net.v
	$(call equiv_prove,$(EQUIV_DIR)_bad,$(EQUIV_DIR)_bad,func)
	$(call equiv_expect,$(EQUIV_DIR)_bad,1,equiv-bad: the patched RTL was found unequal$(comma) as it must be,equiv-bad: FAIL the patched RTL)

# capture in test mode, for the level and for each partition that its proof boxes
CAPTURE_DIR = $(CHECK_DIR)/equiv_capture
# a partition's proof starts from a clean environment, so that none of this level's exported
# settings leak into it
CHECK_ENV = env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME=$(FLOW_HOME) TMPDIR="$${TMPDIR:-/tmp}"
CHECK_LEVEL = $(CHECK_ENV) $(MAKE) --no-print-directory $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) \
  CHECK_STAGE=$(CHECK_STAGE) CHECK_THREADS=$(CHECK_THREADS) LEVEL=

equiv-capture:
	$(if $(HARDENED_LEVELS),$(foreach level,$(HARDENED_LEVELS),$(CHECK_LEVEL)$(level) equiv-capture &&) true)
	$(call equiv_netlist,$(CAPTURE_DIR))
	$(call equiv_prove,$(PROJECT),$(CAPTURE_DIR),capture)
	$(call equiv_expect,$(CAPTURE_DIR),0,equiv-capture: PASS $(LEVEL),equiv-capture: FAIL $(LEVEL))

# One clock gate's test pin tied to test_mode, as release 1.2 built every gate, must be found
# unequal in capture while the functional proof of the same netlist passes. The slot gate is
# tied because its group shows at the pins within a few cycles. A delay stage of the taps that
# loads in every cycle changes no pin, so its gate tied leaves no difference to find.
CAPTURE_BAD_GATE_electrode = u_slot_gate.u_cell
CAPTURE_BAD_GATE_bpm_chip = u_core.u_slot_timer.u_slot_gate.u_cell
CAPTURE_BAD_EDIT = $(PROJECT)/tests/cases/gate_test_tied.tcl

equiv-capture-bad:
	$(if $(HARDENED_LEVELS),$(foreach level,$(HARDENED_LEVELS),$(CHECK_LEVEL)$(level) equiv-capture-bad &&) true)
	@rm -rf $(CAPTURE_DIR)_bad
	$(call equiv_netlist,$(CAPTURE_DIR)_bad/capture,$(CAPTURE_BAD_EDIT),TIED_GATE=$(CAPTURE_BAD_GATE_$(LEVEL)))
	@grep "^gate_test_tied:" $(CAPTURE_DIR)_bad/capture/netlist.v.log
	@mkdir -p $(CAPTURE_DIR)_bad/func/in && cp $(CAPTURE_DIR)_bad/capture/in/net.v $(CAPTURE_DIR)_bad/func/in/net.v
	$(call equiv_prove,$(PROJECT),$(CAPTURE_DIR)_bad/capture,capture)
	$(call equiv_prove,$(PROJECT),$(CAPTURE_DIR)_bad/func,func)
	$(call equiv_expect,$(CAPTURE_DIR)_bad/func,0,equiv-capture-bad: the functional proof of the tied gate passes,equiv-capture-bad: FAIL the functional proof)
	$(call equiv_expect,$(CAPTURE_DIR)_bad/capture,1,equiv-capture-bad: the tied gate was found unequal in capture$(comma) as it must be,equiv-capture-bad: FAIL the capture proof)

# four-state reset simulation of the chip

XPROP_DIR = $(CHECKS)/bpm_chip/reset_xprop
XPROP_BAD_PATCH = tests/cases/reset_xprop_res_clk.patch
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach macro,1P_256x16 1P_256x32 1P_256x64 2P_256x32,$(SRAM_MODELS)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# the clock gate cell has no model among the kit's, so its model from Liberty stands in
GATE_MODEL = $(PROJECT)/tests/models/sg13g2_slgcp_1.v

# $(1) folder that holds rtl/, $(2) work folder
define xprop_sim
	@mkdir -p $(2)
	printf '%s\n' -DFUNCTIONAL $(KIT_MODELS) $(GATE_MODEL) \
	  $(addprefix $(1)/,$(shell $(PYTHON) $(PROJECT)/scripts/design_info.py $(PROJECT)/designs/bpm_chip.json files)) \
	  $(PROJECT)/tb/reset_xprop_tb.sv > $(2)/files.f
	{ $(CHECK_SIM) -f $(2)/files.f --top reset_xprop_tb --seed 1 --cache $(2)/cache \
	  > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status; }
	@grep -E "^(PASS|FAIL) reset_xprop_tb" $(2)/sim.log || echo "reset_xprop_tb: no verdict in $(2)/sim.log"
endef

reset-xprop:
	@rm -rf $(XPROP_DIR)
	$(call xprop_sim,$(PROJECT),$(XPROP_DIR))
	@if [ "$$(cat $(XPROP_DIR)/sim.status)" = 0 ] && grep -q "^PASS reset_xprop_tb" $(XPROP_DIR)/sim.log; \
	then echo "reset-xprop: PASS"; else grep -m 5 "ERROR" $(XPROP_DIR)/sim.log; echo "reset-xprop: FAIL"; exit 1; fi

# a copy of the RTL with one reset removed must leave a control output unknown
reset-xprop-bad:
	@rm -rf $(XPROP_DIR)_bad && mkdir -p $(XPROP_DIR)_bad
	cp -r rtl $(XPROP_DIR)_bad/rtl
	patch -s -p1 -d $(XPROP_DIR)_bad < $(XPROP_BAD_PATCH)
	$(call xprop_sim,$(XPROP_DIR)_bad,$(XPROP_DIR)_bad)
	@if [ "$$(cat $(XPROP_DIR)_bad/sim.status)" = 1 ] && grep -q "unknown control output" $(XPROP_DIR)_bad/sim.log; \
	then grep -m 1 "unknown control output" $(XPROP_DIR)_bad/sim.log; echo "reset-xprop-bad: the missing reset was found, as it must be"; \
	else echo "reset-xprop-bad: FAIL the missing reset went unseen"; exit 1; fi

# restart spacing at the partition's ports, the partition alone

.PHONY: restart-spacing restart-spacing-bad

SPACING_DIR = $(PROJECT)/build/restart-spacing
SPACING_TAPS = 8 24

# $(1) work folder, $(2) TAPS, $(3) defines; the first error ends the run
define spacing_sim
	@mkdir -p $(1)
	printf '%s\n' -DFUNCTIONAL $(KIT_MODELS) $(GATE_MODEL) \
	  $(addprefix $(PROJECT)/,$(shell $(PYTHON) $(PROJECT)/scripts/design_info.py $(PROJECT)/designs/electrode.json files)) \
	  $(PROJECT)/tb/restart_spacing_tb.sv > $(1)/files.f
	{ $(CHECK_SIM) -f $(1)/files.f $(3) --top restart_spacing_tb -G TAPS=$(2) --timescale 1ns/1ps --seed 1 \
	  --stop-after-errors 1 --cache $(1)/cache > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status; }
	@grep -E "^(PASS|FAIL) restart_spacing_tb|Scope: " $(1)/sim.log || echo "restart_spacing_tb: no verdict in $(1)/sim.log"
endef

restart-spacing:
	@rm -rf $(SPACING_DIR)/good
	$(call spacing_sim,$(SPACING_DIR)/good/taps8,8)
	$(call spacing_sim,$(SPACING_DIR)/good/taps24,24)
	@failed=0; for taps in $(SPACING_TAPS); do run=$(SPACING_DIR)/good/taps$$taps; \
	  if [ "$$(cat $$run/sim.status)" = 0 ] && grep -q "^PASS restart_spacing_tb: TAPS = $$taps," $$run/sim.log; \
	  then echo "restart-spacing: PASS TAPS = $$taps"; else echo "restart-spacing: FAIL TAPS = $$taps"; failed=1; fi; \
	done; exit $$failed

# a write sampled 16 edges after a change 0.5 ns past an edge (106.2 ns) must stop the run at the
# after-side check of distance 15, and at no check before it
SPACING_BAD_CHECK = restart_spacing_tb.dut.g_restart_spacing[15].ctrl_write_after_restart

restart-spacing-bad:
	@rm -rf $(SPACING_DIR)/bad
	$(call spacing_sim,$(SPACING_DIR)/bad/taps8,8,-DRESTART_SPACING_INSIDE_BAD)
	$(call spacing_sim,$(SPACING_DIR)/bad/taps24,24,-DRESTART_SPACING_INSIDE_BAD)
	@failed=0; for taps in $(SPACING_TAPS); do run=$(SPACING_DIR)/bad/taps$$taps; \
	  if [ "$$(cat $$run/sim.status)" = 1 ] && [ "$$(grep -c 'Scope: ' $$run/sim.log)" = 1 ] \
	    && grep -qF "Scope: $(SPACING_BAD_CHECK)" $$run/sim.log && ! grep -q "^PASS restart_spacing_tb" $$run/sim.log; \
	  then echo "restart-spacing-bad: TAPS = $$taps, the write inside the spacing was rejected at $(SPACING_BAD_CHECK), as it must be"; \
	  else echo "restart-spacing-bad: FAIL TAPS = $$taps, the write inside the spacing was not rejected at $(SPACING_BAD_CHECK)"; failed=1; fi; \
	done; exit $$failed

# scan shift through the five chains of the stitched netlists

SCAN_DIR = $(CHECKS)/scan
SCAN_PATTERNS ?= 2
SCAN_BAD_EDIT = tests/cases/scan_cut.tcl
# The final layouts are the metal-only change's flow variant; the stages before it are those of
# the base build.
level_results = $(if $(filter 6_final,$(check_database)),$(PROJECT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/eco,\
  $(PROJECT)/build/base/src/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base)

# flip-flops and latches from the slow corner's Liberty, so that registers behind a clock tree
# sample before any of them changes, as the kit's models do not in zero-delay simulation
$(SCAN_DIR)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(SCAN_DIR)/cells.log 2>&1 \
	  || { cat $(SCAN_DIR)/cells.log; exit 1; }

# $(1) work folder with electrode.v and bpm_chip.v
# Every flip-flop must be a scan flip-flop, or the chains' lengths would leave it out unseen.
define scan_sim
	@for level in electrode bpm_chip; do \
	  plain=$$(grep -c '^ sg13g2_df' $(1)/$$level.v); \
	  if [ "$$plain" != 0 ]; then echo "FAIL $$plain flip-flops of $$level are not scan flip-flops"; exit 1; fi; \
	  echo "$$level: $$(grep '^ sg13g2_sdf' $(1)/$$level.v | grep -c '_reset\.stage\|restart') reset control flip-flops on its chain"; \
	done
	printf '%s\n' -DFUNCTIONAL $(SCAN_DIR)/cells.v $(KIT_MODELS) $(GATE_MODEL) $(1)/electrode.v $(1)/bpm_chip.v \
	  $(PROJECT)/tb/scan_shift_tb.sv > $(1)/files.f
	{ $(CHECK_SIM) -f $(1)/files.f --top scan_shift_tb --seed 1 --cache $(SCAN_DIR)/cache \
	  -nospecify +electrode_length=$$(grep -c '^ sg13g2_sdf' $(1)/electrode.v) \
	  +top_length=$$(grep -c '^ sg13g2_sdf' $(1)/bpm_chip.v) +patterns=$(SCAN_PATTERNS) \
	  > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status; }
	@grep -E "^chain|^(PASS|FAIL) scan_shift_tb" $(1)/sim.log || echo "scan_shift_tb: no verdict in $(1)/sim.log"
endef

scan-shift: $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_DIR)/run && mkdir -p $(SCAN_DIR)/run
	$(call write_stage_netlist,$(call level_results,electrode),$(SCAN_DIR)/run/electrode.v)
	$(call write_stage_netlist,$(call level_results,bpm_chip),$(SCAN_DIR)/run/bpm_chip.v)
	$(call scan_sim,$(SCAN_DIR)/run)
	@if [ "$$(cat $(SCAN_DIR)/run/sim.status)" = 0 ] && grep -q "^PASS scan_shift_tb" $(SCAN_DIR)/run/sim.log; \
	then echo "scan-shift: PASS"; else echo "scan-shift: FAIL"; exit 1; fi

# the partition's netlist with one flip-flop cut out of its chain must fail chains 0 to 3
scan-shift-bad: $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_DIR)/bad && mkdir -p $(SCAN_DIR)/bad
	$(call write_stage_netlist,$(call level_results,electrode),$(SCAN_DIR)/bad/electrode.v,$(PROJECT)/$(SCAN_BAD_EDIT))
	$(call write_stage_netlist,$(call level_results,bpm_chip),$(SCAN_DIR)/bad/bpm_chip.v)
	$(call scan_sim,$(SCAN_DIR)/bad)
	@broken=$$(grep -E '^chain [0-3]:' $(SCAN_DIR)/bad/sim.log | grep -vc ' 0 wrong, 0 unknown,'); \
	if [ "$$(cat $(SCAN_DIR)/bad/sim.status)" != 0 ] && [ "$$broken" = 4 ]; \
	then echo "scan-shift-bad: the four cut chains were found, as they must be"; \
	else echo "scan-shift-bad: FAIL the cut chains went unseen"; exit 1; fi

# scan capture: load, one capture pulse with scan_en low, unload

.PHONY: scan-capture scan-capture-bad

SCAN_CAPTURE_LOADS ?= 6
SCAN_CAPTURE_BAD_EDIT = tests/cases/gate_test_tied.tcl

# $(1) work folder with electrode.v and bpm_chip.v
define capture_sim
	@for level in electrode bpm_chip; do \
	  plain=$$(grep -c '^ sg13g2_df' $(1)/$$level.v); \
	  if [ "$$plain" != 0 ]; then echo "FAIL $$plain flip-flops of $$level are not scan flip-flops"; exit 1; fi; \
	  echo "$$level: $$(grep -c '^ sg13g2_sdf' $(1)/$$level.v) scan flip-flops, $$(grep -c '^ sg13g2_slgcp_1 ' $(1)/$$level.v) clock gates"; \
	done
	printf '%s\n' -DFUNCTIONAL $(SCAN_DIR)/cells.v $(KIT_MODELS) $(GATE_MODEL) $(1)/electrode.v $(1)/bpm_chip.v \
	  $(PROJECT)/tb/scan_capture_tb.sv > $(1)/files.f
	{ $(CHECK_SIM) -f $(1)/files.f --top scan_capture_tb --seed 1 --cache $(SCAN_DIR)/cache -nospecify \
	  +electrode_length=$$(grep -c '^ sg13g2_sdf' $(1)/electrode.v) +top_length=$$(grep -c '^ sg13g2_sdf' $(1)/bpm_chip.v) \
	  +electrode_gates=$$(grep -c '^ sg13g2_slgcp_1 ' $(1)/electrode.v) +top_gates=$$(grep -c '^ sg13g2_slgcp_1 ' $(1)/bpm_chip.v) \
	  +loads=$(SCAN_CAPTURE_LOADS) > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status; }
	@grep -E "^(clocks|load|capture|chains|electrode gates|bpm_chip gates|FAIL|PASS)|^  " $(1)/sim.log \
	  || echo "scan_capture_tb: no verdict in $(1)/sim.log"
endef

# every capture and every unload must have reported, one capture more than there are loads
define capture_complete
	captures=$$(grep -c '^capture [0-9]*: load' $(1)/sim.log); \
	unloads=$$(grep -c '^chains 0 to 4 after capture' $(1)/sim.log); \
	[ "$$captures" = $$(($(SCAN_CAPTURE_LOADS) + 1)) ] && [ "$$unloads" = "$$captures" ] \
	  && [ "$$(grep -c '^\(electrode\|bpm_chip\) gates:' $(1)/sim.log)" = 2 ]
endef

scan-capture: $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_DIR)/capture && mkdir -p $(SCAN_DIR)/capture
	$(call write_stage_netlist,$(call level_results,electrode),$(SCAN_DIR)/capture/electrode.v)
	$(call write_stage_netlist,$(call level_results,bpm_chip),$(SCAN_DIR)/capture/bpm_chip.v)
	$(call capture_sim,$(SCAN_DIR)/capture)
	@if [ "$$(cat $(SCAN_DIR)/capture/sim.status)" = 0 ] && grep -q "^PASS scan_capture_tb" $(SCAN_DIR)/capture/sim.log \
	  && { $(call capture_complete,$(SCAN_DIR)/capture); }; \
	then echo "scan-capture: PASS"; else echo "scan-capture: FAIL"; exit 1; fi

# One clock gate of the partition takes test_mode alone on its test pin, as in release 1.2, so it
# stays open in capture. Every copy of it, and no other gate, must fail, and the chains must show it.
scan-capture-bad: $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_DIR)/capture_bad && mkdir -p $(SCAN_DIR)/capture_bad
	$(call write_stage_netlist,$(call level_results,electrode),$(SCAN_DIR)/capture_bad/electrode.v,$(PROJECT)/$(SCAN_CAPTURE_BAD_EDIT))
	$(call write_stage_netlist,$(call level_results,bpm_chip),$(SCAN_DIR)/capture_bad/bpm_chip.v)
	@grep "^gate_test_tied:" $(SCAN_DIR)/capture_bad/electrode.v.log \
	  || { echo "scan-capture-bad: FAIL the netlist edit named no gate"; exit 1; }
	$(call capture_sim,$(SCAN_DIR)/capture_bad)
	@log=$(SCAN_DIR)/capture_bad/sim.log; \
	gate=$$(sed -n 's/^gate_test_tied: \(.*\) takes test_mode on SCE$$/\1/p' $(SCAN_DIR)/capture_bad/electrode.v.log | tr -d '\\'); \
	copies=0; for k in 0 1 2 3; do grep -qF "FAIL gate u_electrode$$k.$$gate:" $$log && copies=$$((copies + 1)); done; \
	others=$$(grep '^FAIL gate ' $$log | grep -vcF ".$$gate:"); \
	seen=$$(grep '^chains 0 to 4 after capture' $$log | grep -vc ':\( 0 0 of [0-9]*,\)\{4\}'); \
	if [ "$$(cat $(SCAN_DIR)/capture_bad/sim.status)" != 0 ] && grep -q "^FAIL scan_capture_tb" $$log \
	  && { $(call capture_complete,$(SCAN_DIR)/capture_bad); } && [ "$$copies" = 4 ] && [ "$$others" = 0 ] && [ "$$seen" != 0 ]; \
	then echo "scan-capture-bad: $$gate was found open in capture in all four partitions, and in $$seen unloads, as it must be"; \
	else echo "scan-capture-bad: FAIL the open gate $$gate went unseen ($$copies copies failed, $$others other gates, $$seen unloads)"; exit 1; fi

# layout checks on each level's database of the named stage

LAYOUT_DIR = $(CHECKS)/layout
FLAT_DIR = $(LAYOUT_DIR)/flat
TOP_SRAMS_ALL = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(TOP_SRAMS_ALL),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# $(1) level, $(2) folder: the level's netlist and parasitics from one database
# The final stage's SPEF serves where it belongs to the final database, else the wires are
# extracted, or estimated from the placement before routing.
define level_views
	$(call write_stage_netlist,$(call level_results,$(1)),$(2)/$(1).v)
	@odb=$$(cat $(2)/$(1).v.database); spef=$(PROJECT)/build/$(1)/final/$(1).spef; \
	if [ "$$(basename $$odb)" = 6_final.odb ] && [ -f $$spef ] && [ ! $$odb -nt $$spef ]; then \
	  cp $$spef $(2)/$(1).spef; echo "parasitics of $(1): $$spef"; echo extracted > $(2)/$(1).parasitics; \
	else \
	  LIBS="$(SLOW_LIBS) $(wildcard $(PROJECT)/build/electrode/views/electrode_slow.lib)" ODB_FILE=$$odb SPEF=$(2)/$(1).spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PNR) $(PROJECT)/scripts/level_parasitics.tcl > $(2)/$(1).spef.log 2>&1 \
	    || { tail -20 $(2)/$(1).spef.log; echo "FAIL no parasitics for $$odb"; exit 1; }; \
	  kind=$$(sed -n 's/^parasitics: //p' $(2)/$(1).spef.log); \
	  echo "parasitics of $(1): $$kind from $$odb"; echo $$kind > $(2)/$(1).parasitics; \
	fi
endef

flat-views:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(call level_views,electrode,$(FLAT_DIR))
	$(call level_views,bpm_chip,$(FLAT_DIR))

# one session for each mode and corner, and the ADC restart's paths through the clears in func
flat-sessions: flat-views
	@for mode in func shift capture restart; do for corner in slow fast; do \
	  CORNER=$$corner MODE=$$mode OUT_DIR=$(FLAT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT=$(PROJECT) \
	  SRAM_MACROS="$(TOP_SRAMS_ALL)" BLOCK_NAME=electrode \
	  BLOCK_NETLIST=$(FLAT_DIR)/electrode.v BLOCK_SPEF=$(FLAT_DIR)/electrode.spef \
	  TOP_NETLIST=$(FLAT_DIR)/bpm_chip.v TOP_SPEF=$(FLAT_DIR)/bpm_chip.spef \
	    $(CHECK_PNR) $(PROJECT)/scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/flat_$${mode}_$${corner}.log; echo "FAIL flat timing $$mode $$corner did not run"; exit 1; }; \
	done; done

flat-timing: flat-sessions
	$(PYTHON) scripts/flat_report.py timing $(FLAT_DIR)

clock-tree: flat-sessions
	$(PYTHON) scripts/flat_report.py clock $(FLAT_DIR)

skew-schedule: flat-sessions
	$(PYTHON) scripts/flat_report.py schedule $(FLAT_DIR)
	@echo "schedule: $(FLAT_DIR)/schedule.csv"

# $(1) level, $(2) script, $(3) more settings; the verdicts and the indented figures are shown
define layout_script
	@mkdir -p $(LAYOUT_DIR)
	$(call write_stage_netlist,$(call level_results,$(1)),$(LAYOUT_DIR)/$(1).v)
	@ODB_FILE=$$(cat $(LAYOUT_DIR)/$(1).v.database) $(3) $(CHECK_PNR) $(PROJECT)/scripts/$(2) \
	  > $(LAYOUT_DIR)/$(basename $(2))_$(1).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) |^  " $(LAYOUT_DIR)/$(basename $(2))_$(1).log \
	  || { tail -5 $(LAYOUT_DIR)/$(basename $(2))_$(1).log; echo "FAIL $(2) gave no verdict"; exit 1; }; \
	exit $$status
endef

# a level's patch table; its spares count among the hold buffers where they are buffers or delays
level_patch_table = $(PROJECT)/flow/eco/$(1)_patch.csv

hold-buffers:
	$(call layout_script,electrode,hold_buffers.tcl,PATCH_TABLE=$(call level_patch_table,electrode))
	$(call layout_script,bpm_chip,hold_buffers.tcl,PATCH_TABLE=$(call level_patch_table,bpm_chip))

channels:
	$(call layout_script,bpm_chip,partition_channels.tcl,BLOCK_NAME=electrode)

utilization:
	$(call layout_script,electrode,partition_utilization.tcl)

# spare groups: complete, tied off within the group unless the patch table wires them in, on the
# clock, scan enable and chain, and within reach of every standard cell
# Each level runs in a make of its own, because a group's contents are the level's own
# settings (SPARE_GROUP, SPARE_TIE_*, SPARE_CLOCK), which its config exports. The insertion's
# report belongs to the base build, since a metal-only change places no cell.
SPARE_DISTANCE_electrode = 150
SPARE_DISTANCE_bpm_chip = 250
SPARE_SCAN_ENABLE_electrode = scan_en
SPARE_SCAN_ENABLE_bpm_chip = pad_scan_en/p2c
level_base = $(PROJECT)/build/base/src/build/$(1)
level_reports = $(call level_base,$(1))/orfs/reports/ihp-sg13g2/$(1)/base
spare_settings = SPARE_DISTANCE=$(SPARE_DISTANCE_$(1)) SPARE_SCAN_ENABLE=$(SPARE_SCAN_ENABLE_$(1)) \
  SPARE_REPORT=$(call level_reports,$(1))/spare_cells.txt PATCH_TABLE=$(call level_patch_table,$(1))

spare-cells:
	@$(CHECK_LEVEL)electrode spare-cells-level; status=$$?; \
	$(CHECK_LEVEL)bpm_chip spare-cells-level && exit $$status

spare-cells-level:
	$(call layout_script,$(LEVEL),spare_cells.tcl,$(call spare_settings,$(LEVEL)))

# static IR drop, from the sign-off report where it has the figure, else from an own analysis
IR_DIR = $(LAYOUT_DIR)/ir
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(TOP_SRAMS_ALL),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) \
  $(wildcard $(PROJECT)/build/electrode/views/electrode_typ.lib)
IR_RAILS_electrode = VDD straps VSS straps
IR_RAILS_bpm_chip = VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss

# $(1) level; the typical libraries come last, since the last one read gives a cell's power
define ir_analysis
	$(call write_stage_netlist,$(call level_results,$(1)),$(IR_DIR)/$(1).v)
	@odb=$$(cat $(IR_DIR)/$(1).v.database); \
	LIBS="$(SLOW_LIBS) $(TYP_LIBS)" ODB_FILE=$$odb SDC_FILE=$${odb%.odb}.sdc TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	RAILS="$(IR_RAILS_$(1))" OUT_DIR=$(IR_DIR) SUPPLY_VOLTAGE=1.2 \
	  $(CHECK_PNR) $(PROJECT)/scripts/ir_drop.tcl > $(IR_DIR)/ir_$(1).log 2>&1 \
	  || { tail -20 $(IR_DIR)/ir_$(1).log; echo "FAIL IR analysis of $$odb did not run"; exit 1; }
endef

# the newest sign-off run of a level that holds the figures, else the own analysis
ir_partition_source = $(or $(firstword $(shell ls -t $(PROJECT)/build/signoff*/$(1)/report.json $(PROJECT)/build/signoff-$(1)/report.json 2>/dev/null \
  | xargs -r grep -l ir_drop_pct)),$(IR_DIR)/ir_$(1).log)
ir_top_source = $(or $(patsubst %/VDD.voltage.csv,%,$(firstword $(shell ls -t $(PROJECT)/build/signoff*/$(1)/ir/VDD.voltage.csv $(PROJECT)/build/signoff-$(1)/ir/VDD.voltage.csv \
  2>/dev/null))),$(IR_DIR))

ir-drop:
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	$(call ir_analysis,electrode)
	$(call ir_analysis,bpm_chip)
	$(PYTHON) scripts/ir_report.py --partition electrode=$(call ir_partition_source,electrode) \
	  --top bpm_chip=$(call ir_top_source,bpm_chip)

# make -k runs them all where one fails
layout-checks: hold-buffers channels utilization spare-cells flat-timing clock-tree skew-schedule ir-drop

# each layout check must reject its bad input, and say why
LAYOUT_BAD_DIR = $(LAYOUT_DIR)/bad
BAD_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# $(1) name, $(2) command, $(3) line that the rejection must print
define expect_rejection
	@{ $(2); echo "exit $$?"; } > $(LAYOUT_BAD_DIR)/$(1).log 2>&1; \
	if grep -q "^exit 0" $(LAYOUT_BAD_DIR)/$(1).log || ! grep -q "$(3)" $(LAYOUT_BAD_DIR)/$(1).log; then \
	  tail -5 $(LAYOUT_BAD_DIR)/$(1).log; echo "$(1): FAIL the bad input was not rejected"; exit 1; \
	else grep -m 1 "$(3)" $(LAYOUT_BAD_DIR)/$(1).log; echo "$(1): the bad input was rejected, as it must be"; fi
endef

layout-checks-bad:
	@rm -rf $(LAYOUT_BAD_DIR) && mkdir -p $(LAYOUT_BAD_DIR)
	@cp -r tests/cases/flat_bad $(LAYOUT_BAD_DIR)/flat
	$(call expect_rejection,hold-buffers-bad,DEF_FILE=tests/cases/layout_bad.def LEF_FILES="$(BAD_LEFS)" \
	  PATCH_TABLE=$(NO_PATCH_TABLE) $(CHECK_PNR) scripts/hold_buffers.tcl,^FAIL hold buffers layout_bad)
	$(call expect_rejection,hold-buffers-spares-bad,DEF_FILE=tests/cases/hold_spares_bad.def LEF_FILES="$(BAD_LEFS)" \
	  PATCH_TABLE=$(NO_PATCH_TABLE) $(CHECK_PNR) scripts/hold_buffers.tcl,^FAIL hold buffers hold_spares_bad: 1 cells.* 2.10%)
	$(call expect_rejection,hold-buffers-used-bad,DEF_FILE=tests/cases/hold_spares_used.def LEF_FILES="$(BAD_LEFS)" \
	  PATCH_TABLE=tests/cases/hold_spares_used.csv $(CHECK_PNR) scripts/hold_buffers.tcl,^FAIL hold buffers hold_spares_used: 2 cells.* 2.74%)
	$(call expect_rejection,hold-buffers-unlisted-bad,DEF_FILE=tests/cases/hold_spares_used.def LEF_FILES="$(BAD_LEFS)" \
	  PATCH_TABLE=$(NO_PATCH_TABLE) $(CHECK_PNR) scripts/hold_buffers.tcl,^FAIL spare_00_delay (sg13g2_dlygate4sd3_1): wired in but not in the patch table)
	$(call expect_rejection,hold-buffers-table-bad,DEF_FILE=tests/cases/hold_spares_bad.def LEF_FILES="$(BAD_LEFS)" \
	  PATCH_TABLE=$(LAYOUT_BAD_DIR)/no_such_table.csv $(CHECK_PNR) scripts/hold_buffers.tcl,^FAIL hold buffers hold_spares_bad: no patch table)
	$(call expect_rejection,utilization-bad,DEF_FILE=tests/cases/layout_bad.def LEF_FILES="$(BAD_LEFS)" \
	  $(CHECK_PNR) scripts/partition_utilization.tcl,^FAIL utilization layout_bad)
	$(call expect_rejection,channels-bad,DEF_FILE=tests/cases/channels_bad.def BLOCK_NAME=electrode \
	  LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PROJECT)/build/electrode/views/electrode.lef" \
	  $(CHECK_PNR) scripts/partition_channels.tcl,^FAIL channel u_electrode1 to u_electrode2: 40.00 um)
	$(call expect_rejection,flat-timing-bad,$(PYTHON) scripts/flat_report.py timing $(LAYOUT_BAD_DIR)/flat,^FAIL flat func slow)
	$(call expect_rejection,flat-restart-bad,$(PYTHON) scripts/flat_report.py timing $(LAYOUT_BAD_DIR)/flat,^FAIL flat func restart fast)
	$(call expect_rejection,clock-tree-bad,$(PYTHON) scripts/flat_report.py clock $(LAYOUT_BAD_DIR)/flat,^FAIL CORE_CLK skew slow: 0.900)
	$(call expect_rejection,skew-schedule-bad,$(PYTHON) scripts/flat_report.py schedule $(LAYOUT_BAD_DIR)/flat,^  miss slow: u_electrode0/u_baseline.u_bank.u_macro/A_CLK offset 0.033 ns)
	$(call expect_rejection,ir-drop-bad,$(PYTHON) scripts/ir_report.py --partition electrode=tests/cases/ir_bad_electrode.json \
	  --top bpm_chip=tests/cases/ir_bad_top,^FAIL IR drop VDD at u_electrode1: bpm_chip 1.90% at the supply pins + electrode 1.40% = 3.30%)
	@$(CHECK_LEVEL)electrode spare-cells-bad

# the partition's final database with one group removed, and with one spare input left floating
SPARE_BAD_GROUP = 21
SPARE_BAD_INPUT = spare_30_nand1/B
SPARE_BAD_EDIT = $(PROJECT)/tests/cases/spare_bad.tcl
# the same database against copies of its patch table, one used pin's row left out and one row
# that names another net, and the unpatched base against the table
NO_PATCH_TABLE = $(PROJECT)/tests/cases/patch_table_empty.csv
SPARE_BAD_ROW = 4
SPARE_WRONG_ROW = 2
SPARE_WRONG_NET = eco_wrong
spare_row_pin = $(shell awk -F, '$$1 == $(1) {print $$3 "/" $$5}' $(call level_patch_table,$(LEVEL)))

# $(1) fault for the edit, $(2) database to write
define spare_bad_database
	@$(call stage_database,$(call level_results,$(LEVEL))); \
	ODB_FILE=$$odb SPARE_BAD=$(1) OUT_ODB=$(2) $(CHECK_PNR) $(SPARE_BAD_EDIT) > $(2).log 2>&1 \
	  || { tail -5 $(2).log; echo "FAIL the bad database $(2) could not be written"; exit 1; }; \
	grep "^spare_bad:" $(2).log
endef

spare-cells-bad:
	@mkdir -p $(LAYOUT_BAD_DIR)
	$(call spare_bad_database,group:$(SPARE_BAD_GROUP),$(LAYOUT_BAD_DIR)/spare_group.odb)
	$(call spare_bad_database,floating:$(SPARE_BAD_INPUT),$(LAYOUT_BAD_DIR)/spare_floating.odb)
	$(call expect_rejection,spare-cells-group-bad,ODB_FILE=$(LAYOUT_BAD_DIR)/spare_group.odb $(call spare_settings,$(LEVEL)) \
	  $(CHECK_PNR) scripts/spare_cells.tcl,^FAIL spare_$(SPARE_BAD_GROUP): the whole group is missing)
	$(call expect_rejection,spare-cells-floating-bad,ODB_FILE=$(LAYOUT_BAD_DIR)/spare_floating.odb $(call spare_settings,$(LEVEL)) \
	  $(CHECK_PNR) scripts/spare_cells.tcl,^FAIL $(SPARE_BAD_INPUT): input left floating)
	@awk -F, '$$1 != $(SPARE_BAD_ROW)' $(call level_patch_table,$(LEVEL)) > $(LAYOUT_BAD_DIR)/patch_missing_row.csv
	@awk -F, -v OFS=, '$$1 == $(SPARE_WRONG_ROW) {$$6 = "$(SPARE_WRONG_NET)"} {print}' $(call level_patch_table,$(LEVEL)) \
	  > $(LAYOUT_BAD_DIR)/patch_wrong_net.csv
	@$(call stage_database,$(call level_results,$(LEVEL))); echo "$$odb" > $(LAYOUT_BAD_DIR)/spare_patched.database
	$(call expect_rejection,spare-cells-unlisted-bad,ODB_FILE=$$(cat $(LAYOUT_BAD_DIR)/spare_patched.database) \
	  $(call spare_settings,$(LEVEL)) PATCH_TABLE=$(LAYOUT_BAD_DIR)/patch_missing_row.csv \
	  $(CHECK_PNR) scripts/spare_cells.tcl,^FAIL $(call spare_row_pin,$(SPARE_BAD_ROW)): used (on .*) but not in the patch table)
	$(call expect_rejection,spare-cells-net-bad,ODB_FILE=$$(cat $(LAYOUT_BAD_DIR)/spare_patched.database) \
	  $(call spare_settings,$(LEVEL)) PATCH_TABLE=$(LAYOUT_BAD_DIR)/patch_wrong_net.csv \
	  $(CHECK_PNR) scripts/spare_cells.tcl,^FAIL row $(SPARE_WRONG_ROW): $(call spare_row_pin,$(SPARE_WRONG_ROW)) is on .*$(comma) the patch table gives $(SPARE_WRONG_NET))
	$(call expect_rejection,spare-cells-base-bad,ODB_FILE=$(call level_base,$(LEVEL))/final/$(LEVEL).odb $(call spare_settings,$(LEVEL)) \
	  $(CHECK_PNR) scripts/spare_cells.tcl,^FAIL row 1: .* the patch table gives)

.DEFAULT_GOAL := $(checks_default_goal)
