export DESIGN_NAME = electrode
export DESIGN_NICKNAME = electrode
export PLATFORM = ihp-sg13g2

PROJECT ?= $(CURDIR)
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P = RM_IHPSG13_1P_256x32_c2_bm_bist

# synthesis
TAPS ?= 24
SYNTH_PARAMETERS = TAPS=$(TAPS)
RTL_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/electrode/*.sv)) $(sort $(wildcard $(PROJECT)/rtl/common/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT)/constraints/electrode_func.sdc
SYNTH_SDC = $(SDC_FILE)
SYNTH_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
# timing views, read with ::timing_view set so that the ports carry no driving cell
VIEW_SDC = $(PROJECT)/constraints/electrode_func.sdc

# macros and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_2P).gds $(SRAM_DIR)/gds/$(SRAM_1P).gds
export CORNERS = slow fast
# layer and via resistance as sign-off extracts, in every stage
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/common/layer_rc.tcl

# floorplan
# The outline is 900.00 x 1436.40 um (1875 sites of 0.48 um, 380 rows of 3.78 um), 1.293 mm2,
# set again by the plan's rule once clock gating took the hold multiplexers out: height =
# (A / 0.65 + 0.508 mm2) / 900 um, rounded up to whole rows. The macros, their halos on the sides
# that face rows and the south gap block 0.508 mm2. The routed cells of the gated RTL on the
# release 1.0 outline, scan flip-flops, clock tree and repair buffers included, took
# A = 0.508 mm2 (63.6%), which gives 1432.6 um. The width is the banks, two halos and the
# 180 um column.
export DIE_AREA = 0 0 900.00 1436.40
export CORE_AREA = 0 0 900.00 1436.40
export MACRO_HALO = 15
export BANK_GAP = 3.78
# the halos are placement blockages of the macro script, so the macro placer adds none
export MACRO_PLACE_HALO = 0 0
export EAST_COLUMN = 180
export SOUTH_GAP = 60
export PINS_NORTH = core_clk rst_n test_mode scan_* slot_* reg_* smp_*
export PINS_SOUTH = adc_*
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/electrode/macros.tcl
export IO_CONSTRAINTS = $(PROJECT)/flow/electrode/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_replace.tcl
export PDN_TCL = $(PROJECT)/flow/electrode/pdn.tcl
export MAKE_TRACKS = $(PROJECT)/flow/common/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TARGET_UTILIZATION = 65
export UTILIZATION_TOLERANCE = 5
export SCAN_CHAINS = 1

include $(PROJECT)/flow/common/spares.mk
# every cell within 150 um of a group: a 130 um grid, and 140 um reach from any row
export SPARE_PITCH = 130
export SPARE_REACH = 140
export SPARE_GROUP_WIDTH = 30
export SPARE_IN_CHANNELS = 0
export SPARE_CLOCK = core_clk

# scan chain, stitched after global placement
export SCAN_FLOP_CELLS = sg13g2_sdf*
export SCAN_SYNC_FIRST_STAGES = *.stage1*
export SCAN_BAND = 20
export SCAN_LOCKUP_CELL = sg13g2_dlhq_1

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1
# Sign-off times the slow corner with 1.12 times the extracted wire capacitance, which the
# flow's extraction leaves out. The register read multiplexer's long nets into the reg_rdata
# registers read 0.39 to 0.41 ns worse there, so setup repairs keep 0.3 ns in hand. The repair
# on the routed wires keeps 0.7 ns, since on the first layout with spare cells the flow's
# worst 0.69 ns left 0.35 ns at sign-off on a read path into reg_rdata.
export SETUP_SLACK_MARGIN = 0.3
export ROUTED_SETUP_MARGIN = 0.7
# repair sees the test modes beside the functional one
export TEST_MODES = shift capture
export REMOVE_ABC_BUFFERS = 1
# Repair leaves 10% of capacitance in hand, because the SRAM outputs' 64 fF limit was missed by
# 1.5 fF once the wires were extracted.
export CAP_MARGIN = 10

# clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8.
export CTS_CLUSTER_SIZE = 8
# The tree builder spends skew on timing unless it is bounded, and between the gates of
# neighbouring delay stages that cost 351 hold cells on the shift paths (2.24% of the area).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -max_skew 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/common/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)
# SRAM clock pins are fed 1.0 ns ahead of the registers, for the read paths and hold into the macros.
export SRAM_CLOCK = CORE_CLK
export SRAM_CLOCK_PINS = A_CLK B_CLK
export SRAM_CLOCK_OFFSET = 1.0
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_STAGE_DELAY = 0.15
export SRAM_CLOCK_WIRE_DELAY = 0.0003
export SRAM_HOLD_MARGIN = 0.3

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/common/route_layers.tcl

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/common/route_repair.tcl
export ROUTED_HOLD_MARGIN = 0.05
# Decap cells break M1.b next to routed Metal1, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
