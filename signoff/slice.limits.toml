# Slice limits
kind = "block"
kit = "ihp-sg13g2"

# planned 16,000 cells; the ceiling is twice that
cells = 32000

# the slice's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# signals on Metal1 to Metal5, TopMetal1 for the grid
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# crossings and asynchronous inputs: one core_clk period
[timing]
max_delay_ns = 7.2338

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.217]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 21.7014
uncertainty_ns = [0.05, 0.651]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# outline fixed at RTL freeze: 712.80 x 695.52 um, sized at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 495767
