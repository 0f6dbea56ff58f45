kind = "block"
kit = "ihp-sg13g2"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = "ADC_DCO*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.20]

[[goal]]
figure = "bench_cycles_per_slot"
max = 6.0

[[goal]]
figure = "die_area_um2"
max = 1306400
