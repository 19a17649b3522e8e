# Site partition of Lorikeet-FBA, 170 MHz speed grade, placed four times in fba_top.
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                 # ceiling: about twice the 9,653 cells of the first synthesis at COLUMNS = 128

[limits]
ir_drop_pct = 1.5             # half of the 3% static IR limit; the top takes the other half

[routing]
top_layer = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"

# core clock at 170 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 5.882
uncertainty_ns = [0.05, 0.177]

# scan shift on SCAN_CLK at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline of the 155 MHz grade, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 818000
