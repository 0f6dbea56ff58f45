include = "signoff/bpm_chip.limits.toml"
design = "designs/bpm_chip.json"
patience = 4

[files]
synth = "build/bpm_chip/synth/bpm_chip.v"
def = "build/bpm_chip/final/bpm_chip.def"
gds = "build/bpm_chip/final/bpm_chip.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[mode]]
name = "func"
sdc = ["constraints/bpm_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpm_chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "electrode"
lef = "build/bpm_chip/electrode_views/electrode.lef"
gds = "build/bpm_chip/electrode_views/electrode.gds"
lib = { slow = "build/bpm_chip/electrode_views/electrode_slow.lib", typical = "build/bpm_chip/electrode_views/electrode_typ.lib", fast = "build/bpm_chip/electrode_views/electrode_fast.lib" }

[[timing.macro_pin]]
name = ["pad_res_clk/pad", "pad_res_frame/pad", "pad_res_d0/pad", "pad_res_d1/pad", "pad_res_d2/pad", "pad_res_d3/pad", "pad_res_d4/pad", "pad_res_d5/pad", "pad_res_d6/pad", "pad_res_d7/pad", "pad_spi_miso/pad", "pad_scan_out0/pad", "pad_scan_out1/pad", "pad_scan_out2/pad", "pad_scan_out3/pad", "pad_scan_out4/pad"]
reason = "the board loads every output with 5 pF, above the output pads' Liberty limit but inside their tables"

[[timing.offset]]
name = ["u_core.u_transmitter.res_clk$_DFF_PP0_"]
reason = "the forwarded clock's register is clocked late by delay cells, so that res_clk leaves the pad with the result data, whose registers sit behind the divider and the test clock multiplexer"

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["res_clk", "res_frame", "res_d", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[decks]
extra_rules = false
