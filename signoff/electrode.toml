include = "signoff/electrode.limits.toml"
design = "designs/electrode.json"

[files]
synth = "build/electrode/synth/electrode.v"
def = "build/electrode/final/electrode.def"
gds = "build/electrode/final/electrode.gds"

[[mode]]
name = "func"
sdc = ["constraints/electrode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/electrode_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/electrode_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"


# metal-only change on release 1.4's layout (implementation plan, section Release 1.5)
[frozen]
start = "build/base/src/build/electrode/final/electrode.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.5 is release 1.4's silicon with new metal masks. The start is release 1.4's final layout, rebuilt from its commit and equal to its checksum record; the patch rewires spare cells placed in release 1.4 on Metal1 to Metal3 alone, so every base layer, every placement and pin and every mask from Via3 up must stay as they are."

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

[[timing.port]]
name = "adc_d*"
modes = ["func"]
input_ns = [0.7, 5.9]
against = "pin"
both_edges = true
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 1.666]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.1, 1.666]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_d*"
modes = ["shift"]
input_ns = [0.1, 13.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.1, 10.0]
driver = "sg13g2_buf_4"

# The tester changes scan_en 6 to 12 ns and rst_n 6 to 8 ns after a rising CORE_CLK edge at
# the chip's pin, and the top drives adc_rst_n from rst_n in test mode. Against the
# partition's mean clock arrival (about 3.9 ns slow, 1.9 ns fast after the chip's pin) and the
# top's pad and wire (up to 3.3 ns slow, 1.5 ns fast), scan_en reaches the partition 2.5 to
# 11.6 ns and the resets up to 7.6 ns after its mean arrival.
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [1.0, 12.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n", "adc_rst_n"]
modes = ["capture"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_4"

# as in shift: the data pins count against CORE_CLK at both edges, so half the shift budget
[[timing.port]]
name = "adc_d*"
modes = ["capture"]
input_ns = [0.1, 13.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.1, 26.0]
output_ns = [0.0, 26.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 4.333]
output_ns = [0.0, 4.333]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 26.0]
output_ns = [0.0, 26.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch after the falling-edge flip-flops at the end of the scan chain, so that scan_out changes on the rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray", "u_fifo_read.read_gray", "u_regs.pair_shift"]
reason = "Gray-coded FIFO pointers and the pair_shift control bit, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["adc_rst_n"]
to = ["u_read_reset.stage1", "u_read_reset.stage2", "u_write_reset.stage1", "u_write_reset.stage2"]
reason = "ADC restart, asserted at once and released to each domain through its own reset synchronizer. The read side's clear reaches the read pointer, READING and the write pointer's synchronizer, and through them the level, pair and status registers, which only rst_n clears. The top drives adc_rst_n from a CORE_CLK register, and the flat functional timing over both levels times that path through the clears."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_pair_reset.stage1", "u_pair_reset.stage2", "u_write_reset.stage1", "u_write_reset.stage2"]
reason = "core reset, released to the ADC domain through its reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["adc_rst_n"]
to = ["u_adc_running.stage1"]
reason = "adc_rst_n is read as a status bit through a two-stage synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "adc_rst_n"]
reason = "test mode: every asynchronous reset comes straight from rst_n through the reset bypass of each reset synchronizer, and adc_rst_n, which the top then drives from rst_n, reaches only the synchronizers' own clears and the status synchronizer's first stage. Every flip-flop is then on CORE_CLK. The tester changes rst_n only in its window after a rising CORE_CLK edge (specification, section Test), and capture times recovery, removal and the status bit as CORE_CLK inputs; in shift the tester holds rst_n high."

[[crossing]]
scheme = "qualified"
from = ["u_capture.entry"]
to = ["u_fifo_read.pair"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["scan_lockup"]
to = ["scan_out"]
reason = "scan path only: scan_out is read in shift mode alone, where the lockup latch is clocked by core_clk through the test clock multiplexer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[rebuilt]]
committed = "views/electrode.lef"
built = "build/handoff/electrode.lef"

[[rebuilt]]
committed = "views/electrode_slow.lib"
built = "build/handoff/electrode_slow.lib"

[[rebuilt]]
committed = "views/electrode_typ.lib"
built = "build/handoff/electrode_typ.lib"

[[rebuilt]]
committed = "views/electrode_fast.lib"
built = "build/handoff/electrode_fast.lib"

[[rebuilt]]
committed = "views/electrode_func.sdc"
built = "build/handoff/electrode_func.sdc"

[[rebuilt]]
committed = "views/electrode_shift.sdc"
built = "build/handoff/electrode_shift.sdc"

[[rebuilt]]
committed = "views/electrode_capture.sdc"
built = "build/handoff/electrode_capture.sdc"
