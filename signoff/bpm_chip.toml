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
lef = "build/electrode/views/electrode.lef"
gds = "build/electrode/final/electrode.gds"
lib = { slow = "build/electrode/views/electrode_slow.lib", typical = "build/electrode/views/electrode_typ.lib", fast = "build/electrode/views/electrode_fast.lib" }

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
name = ["turn_mark", "spi_sck", "spi_csn", "spi_mosi", "adc0_dco", "adc1_dco", "adc2_dco", "adc3_dco", "adc0_d", "adc1_d", "adc2_d", "adc3_d"]
modes = ["shift"]
input_ns = [0.0, 8.0]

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
