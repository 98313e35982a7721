kind = "block"
kit = "ihp-sg13g2"
cells = 36000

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
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# the 130 MHz grade: setup uncertainty 3% of the period, hold 50 ps as at 118 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.2307]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
