kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# the 130 MHz grade: setup uncertainty 3% of the period, hold 50 ps as at 118 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.2307]

[[timing.clock]]
name = ["frame_clk", "msg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["frame_data*", "frame_valid", "frame_start"]
modes = ["func"]
input_ns = [2.0, 8.0]
against = "pin"

[[timing.port]]
name = ["msg_data*", "msg_valid", "msg_start"]
modes = ["func"]
output_ns = [-1.0, 2.0]
load_ff = 10000.0

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_pct = [45.0, 45.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_pct = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [10.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_cycles_per_burst"
max = 288

[[goal]]
figure = "bench_verdict_latency"
max = 320

# the outline fixed after its refit to the utilization target: 2880 x 2660 um
[[goal]]
figure = "die_area_um2"
min = 7660800
max = 7660800
