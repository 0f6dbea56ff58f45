BPM_CHIP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT ?= $(abspath $(BPM_CHIP_FLOW)/../..)

export DESIGN_NAME = bpm_chip
export DESIGN_NICKNAME = bpm_chip
export PLATFORM = ihp-sg13g2

RTL_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/top/*.sv)) $(sort $(wildcard $(PROJECT)/rtl/common/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT)/constraints/bpm_chip_func.sdc
SYNTH_SDC = $(SDC_FILE)
SYNTH_PARAMETERS =

# the partition is placed from its abstract, four times
HARDENED_LEVELS = electrode

# partition abstract
ELECTRODE_VIEWS ?= $(PROJECT)/build/electrode/views
export ELECTRODE_LEF ?= $(ELECTRODE_VIEWS)/electrode.lef
export ELECTRODE_SLOW_LIB ?= $(ELECTRODE_VIEWS)/electrode_slow.lib
export ELECTRODE_FAST_LIB ?= $(ELECTRODE_VIEWS)/electrode_fast.lib
export ELECTRODE_TYP_LIB ?= $(ELECTRODE_VIEWS)/electrode_typ.lib
export ELECTRODE_GDS ?= $(PROJECT)/build/electrode/final/electrode.gds

# top memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist \
            RM_IHPSG13_1P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(ELECTRODE_LEF)
export ADDITIONAL_GDS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(ELECTRODE_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(ELECTRODE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(ELECTRODE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(ELECTRODE_TYP_LIB)
export CORNERS = slow fast
# layer and via resistance as sign-off extracts, in every stage
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/common/layer_rc.tcl

# synthesis
SYNTH_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(ELECTRODE_SLOW_LIB)
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan: pad ring 320 um deep (seal ring 70, bond pad 70, pad 180), core 3960 x 1750
# 60 um inside it, die widened east for the south row
export DIE_AREA = 0 0 5280 2510
export CORE_AREA = 380 380 4340 2130
export FOOTPRINT_TCL = $(BPM_CHIP_FLOW)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(PROJECT)/flow/common/make_tracks.tcl

# macros
export MACRO_PLACEMENT_TCL = $(BPM_CHIP_FLOW)/macro_placement.tcl
export MACRO_PLACE_HALO = 15 15

# power
export PDN_TCL = $(BPM_CHIP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BPM_CHIP_FLOW)/pdn_feeds.tcl

# scan flip-flops, swapped before the grid is built
# The enable is the net behind the scan_en pad, and chain 4 runs between the scan_in4 and
# scan_out4 pads.
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_replace.tcl
export SCAN_ENABLE_PIN = pad_scan_en/p2c

include $(PROJECT)/flow/common/spares.mk
# every cell within 250 um of a group
# The rows are a strip, a column and the channels between partitions, so groups are added
# row by row where a point is out of reach, and in a channel only where nothing else reaches.
# Three rows of 24 um fit the 25 um channels.
export SPARE_PITCH = 0
export SPARE_REACH = 240
export SPARE_GROUP_WIDTH = 24
export SPARE_IN_CHANNELS = 1
export SPARE_CHANNEL_LEAVE_OUT = flop
export SPARE_CLOCK = pad_core_clk/p2c

# scan chain 4, stitched after the first global placement
export SCAN_FLOP_CELLS = sg13g2_sdf*
export SCAN_SYNC_FIRST_STAGES = *.stage1*
export SCAN_IN_PIN = pad_scan_in4/p2c
export SCAN_OUT_PIN = pad_scan_out4/c2p
export SCAN_BAND = 20
export SCAN_LOCKUP_CELL = sg13g2_dlhq_1

# placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BPM_CHIP_FLOW)/placement_regions.tcl

# clock trees
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -max_skew 0.4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BPM_CHIP_FLOW)/cts_repair.tcl
export TOP_SDC = $(SDC_FILE)

# clock gates
# A gated register more than one tree stage from the rest of its group is moved to them, and
# every gate whose group arrives off the ungated registers' mean is fed from a tree net that
# brings it onto the mean.
export CLOCK_GATE_CELLS = sg13g2_slgcp_*
export PRE_CTS_TCL = $(BPM_CHIP_FLOW)/gated_registers.tcl
export GATED_REGISTER_REACH = 200
export GATE_TAP_CLOCK = CORE_CLK
export GATE_TAP_TOLERANCE = 0.05
export GATE_TAP_BUFFER = sg13g2_buf_4
export GATE_TAP_STAGE_DELAY = 0.15
export GATE_TAP_WIRE_DELAY = 0.0003

# SRAM clock pins and the OUT_CLK divider are fed 1.0 ns ahead of the registers. The divider's
# lead brings the result data registers, behind it and the test clock multiplexer, back to
# about the core registers' arrival, so that res_clk needs little delay to stay with them.
export SRAM_CLOCK = CORE_CLK
export SRAM_CLOCK_PINS = A_CLK B_CLK
export EARLY_CLOCK_FLOPS = u_core.u_transmitter.u_out_divider.clk_out*
export SRAM_CLOCK_OFFSET = 1.0
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_STAGE_DELAY = 0.15
export SRAM_CLOCK_WIRE_DELAY = 0.0003
export SRAM_HOLD_MARGIN = 0.3

# forwarded clock
export FORWARDED_CLOCK_FLOP = u_core.u_transmitter.res_clk*
export FORWARDED_DATA_FLOPS = u_core.u_transmitter.res_d* u_core.u_transmitter.res_frame*

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export HOLD_SLACK_MARGIN = 0.1
# Sign-off times the slow corner with 1.12 times the extracted wire capacitance, which the
# flow's extraction leaves out. The register bus's long nets read 0.29 to 0.36 ns worse there,
# so every setup repair keeps 0.3 ns in hand.
export SETUP_SLACK_MARGIN = 0.3
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# repair sees the test modes beside the functional one
export TEST_MODES = shift capture
export PRE_GLOBAL_ROUTE_TCL = $(BPM_CHIP_FLOW)/global_route.tcl
export PARTITION_MASTER = electrode
export PARTITION_DIODE = sg13g2_antennanp
# Hold into the partitions keeps 0.05 ns more in the repair after the tree than elsewhere,
# for the fast corner's minimum RC that sign-off reads (cts_repair.tcl).
export PARTITION_CLOCK_PIN = core_clk
export PARTITION_HOLD_MARGIN = 0.05

# detailed route
export POST_DETAIL_ROUTE_TCL = $(BPM_CHIP_FLOW)/route_repair.tcl

# fill
# Decap cells break M1.b next to routed Metal1, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1

# bond pads join the final SPEF from the kit's figures
BOND_PADS = 1

# seal ring and chip fill in the merged GDS
export SEAL_GDS = $(PROJECT)/build/$(DESIGN_NAME)/seal/sealring.gds
GDS_FILL_SCRIPT = $(BPM_CHIP_FLOW)/fill.py

# pad ring and core ring corrections on the database after the metal-only patch
RING_CORRECTION_TCL = $(BPM_CHIP_FLOW)/ring_correction.tcl
