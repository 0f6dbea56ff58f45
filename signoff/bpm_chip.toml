include = "signoff/bpm_chip.limits.toml"
design = "designs/bpm_chip.json"
patience = 4

[files]
synth = "build/bpm_chip/synth/bpm_chip.v"
def = "build/bpm_chip/final/bpm_chip.def"
gds = "build/bpm_chip/final/bpm_chip.gds"


# metal-only change on release 1.4's layout (implementation plan, section Release 1.5), then the
# pad ring and core ring corrections (integration notes, section Pad ring and core ring corrections)
[frozen]
start = "build/base/src/build/bpm_chip/final/bpm_chip.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["pad_iovdd_adc*", "IO_BOND_pad_iovdd_adc*", "IO_FILL_IO_SOUTH_0_100", "IO_FILL_IO_SOUTH_3_20", "IO_FILL_IO_SOUTH_6_20", "IO_FILL_IO_SOUTH_9_*", "IO_FILL_IO_SOUTH_adc*", "VSS"]
reason = "The start is release 1.4's final layout, rebuilt from its commit and equal to its checksum record. Release 1.5's patch rewires spare cells placed in release 1.4 on Metal1 to Metal3 alone. The corrections after it change only what the exceptions name: the four ADC groups' IOVDD pads and their bond pads move 10 um west, out of abutment with the input pads beside them (Cnt.b inside the kit's IOVDD pad), the I/O fillers of the gaps beside them are placed again, and the VSS net's inner TopMetal2 ring sides move 2 um towards the core (TM2.bR) with their TopVia2 arrays, the VSS straps that end at them follow, and one VSS pad strap is cut back to 30 um (Slt.c.TM1). Every other base layer, placement and pin, and every other wire from Via3 up, must stay as it is; the GDS comparison holds every difference beyond Metal3 to the corrections' areas."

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

[[mode]]
name = "capture"
sdc = ["constraints/bpm_chip_capture.sdc"]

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

[[timing.macro_pin]]
name = ["pad_res_clk/pad", "pad_res_frame/pad", "pad_res_d0/pad", "pad_res_d1/pad", "pad_res_d2/pad", "pad_res_d3/pad", "pad_res_d4/pad", "pad_res_d5/pad", "pad_res_d6/pad", "pad_res_d7/pad", "pad_spi_miso/pad", "pad_scan_out0/pad", "pad_scan_out1/pad", "pad_scan_out2/pad", "pad_scan_out3/pad", "pad_scan_out4/pad"]
reason = "the board loads every output with 5 pF, 2.4 times the 16 mA output pad's Liberty max_capacitance of 2.10 pF at the slow corner (4.21 pF typical, 6.50 pF fast), the load at which its slower edge reaches 1.2 ns. Its delay tables reach 15 pF, and by them the output timing holds up to 12.2 pF, where spi_miso setup at the slow corner runs out, with edges of 2.1 ns at the board at 5 pF (interface manual, section Pin timing)."

[[timing.offset]]
name = ["u_core.u_transmitter.res_clk$_DFF_PP0_"]
reason = "the forwarded clock's register takes delay cells wherever it would be clocked earlier than the result data registers, which sit behind the divider and the test clock multiplexer, so that res_clk leaves the pad with the result data"

[[timing.offset]]
name = ["u_core.u_transmitter.u_out_divider.clk_out$_DFF_PP1_"]
reason = "the OUT_CLK divider register is clocked 1.0 ns early from a branch of its own, a scheduled offset of the skew schedule, so that the result data registers behind it and the test clock multiplexer are clocked with the core registers and the res_clk register. It is a port register only as the first flip-flop of scan chain 4."

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [6.0, 8.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["res_clk", "res_frame", "res_d", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# The tester changes scan_in 6 to 8 ns, scan_en 6 to 12 ns and rst_n 6 to 8 ns after a rising
# CORE_CLK edge at the pin (specification, section Test): from 6 ns on, hold and removal keep a
# margin over the slow corner's insertion delay of about 4.3 ns, and by the upper ends plus the
# pad and the wire scan_en and rst_n have settled before the falling edge, 20 ns after the
# rising one, at which the falling-edge registers capture. Outputs are strobed as in shift.
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [6.0, 12.0]

[[timing.port]]
name = ["rst_n"]
modes = ["capture"]
input_ns = [6.0, 8.0]

[[timing.port]]
name = ["scan_in"]
modes = ["capture"]
input_ns = [6.0, 8.0]

[[timing.port]]
name = ["scan_out", "res_clk", "res_frame", "res_d", "spi_miso"]
modes = ["capture"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch after the SPI's falling-edge flip-flops at the end of scan chain 4, so that scan_out4 changes on the rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["turn_mark"]
to = ["u_core.u_slot_timer.u_turn_sync.stage1"]
reason = "turn_mark is asynchronous at the pin and enters the slot timer through a two-stage CORE_CLK synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle"]
reason = "the SPI request toggles once for each issued command and reaches the register bus through a two-stage CORE_CLK synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_write", "u_core.u_spi.held_addr", "u_core.u_spi.held_wdata"]
reason = "the held command, address and write data are written at the issuing SCK edge together with the request toggle, and the register bus takes them only when the synchronized toggle starts a transfer. They stay unchanged until the next frame's issuing edge, at least 16 SCK cycles later."

[[crossing]]
scheme = "other"
from = ["u_core.u_register_bus.read_data"]
to = ["u_core.u_spi.shift_out"]
reason = "read data waits in a CORE_CLK register that the core writes within 34 core cycles (227 ns) of the issuing edge and leaves unchanged until the next request. The SPI loads it into its shift register at the falling edge after rising edge 25, 380 ns after the issuing edge at 25 MHz, as the specification's section on the SPI and the register bus derives."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2"]
reason = "rst_n clears the core's reset synchronizer, which releases the CORE_CLK domain at the second rising edge after rst_n rises"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI registers are cleared straight from rst_n, because SCK has no clock to release them on during reset. The interface manual allows a frame to start only 100 ns after rst_n rises, so the release never meets an SCK edge."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.*"]
reason = "synthesis builds the reset multiplexer of the core's reset synchronizer with a hazard term (stage2 and rst_n), through which rst_n reaches every CORE_CLK clear beside stage2. rst_n clears stage2 itself, so the term is low whenever rst_n rises and the release comes from stage2 alone."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.partition_release*"]
to = ["u_electrode*.rst_n"]
reason = "the partitions' rst_n is the core reset, released by the top's synchronizer and then by one CORE_CLK register for each partition, and timed as a CORE_CLK path into each partition. Each partition releases its ADC domain through its own reset synchronizers, which the partition's sign-off lists and checks."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.adc_enable"]
to = ["u_electrode*.adc_rst_n"]
reason = "ADC_RESTART drives each partition's adc_rst_n from a CORE_CLK register. The end is a partition pin, which the reset scheme can't take. Inside the partition adc_rst_n clears the reset synchronizers of its write and read sides and enters the status synchronizer, as the partition's sign-off checks. The read side's clear reaches the read pointer, READING and the write pointer's synchronizer, and through them the level, pair and status registers, which only rst_n clears. That is a CORE_CLK path from adc_enable, which the flat functional timing over both levels times through the clears at both corners."

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "capture: every asynchronous reset, the partitions' rst_n and adc_rst_n included, comes straight from rst_n through the reset bypass, and every flip-flop is on CORE_CLK. The tester changes rst_n only in its window after a rising CORE_CLK edge (specification, section Test), and capture times recovery and removal as CORE_CLK paths; in shift the tester holds rst_n high."

[[crossing]]
scheme = "other"
from = ["u_electrode*.scan_out", "scan_lockup"]
to = ["scan_out"]
reason = "scan path only. The scan_out ports are read by the tester in shift mode alone, where every chain is clocked by core_clk through the test clock multiplexers. scan_lockup is the lockup latch at the end of chain 4, behind its falling-edge SPI flip-flops."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[decks]
extra_rules = false

[[rebuilt]]
committed = "views/bpm_chip_func.sdc"
built = "build/handoff/bpm_chip_func.sdc"

[[rebuilt]]
committed = "views/bpm_chip_shift.sdc"
built = "build/handoff/bpm_chip_shift.sdc"

[[rebuilt]]
committed = "views/bpm_chip_capture.sdc"
built = "build/handoff/bpm_chip_capture.sdc"

[[rebuilt]]
committed = "views/bpm_chip_pins.csv"
built = "build/handoff/bpm_chip_pins.csv"
