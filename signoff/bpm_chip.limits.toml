kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "CORE_CLK"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "CORE_CLK"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "CORE_CLK"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "OUT_CLK*"
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "ADC_DCO*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "SCK"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.20]

[[timing.port]]
name = ["adc0_d", "adc1_d", "adc2_d", "adc3_d"]
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["res_d", "res_frame"]
modes = ["func"]
output_ns = [-1.0, 5.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_csn"]
modes = ["func"]
input_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

[[goal]]
figure = "bench_cycles_per_slot"
max = 6.0

[[goal]]
figure = "core_area_um2"
max = 7000000

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 2.2
max = 2.4

[[goal]]
figure = "die_area_um2"
max = 13253000
