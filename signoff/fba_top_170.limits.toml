# Top level of Lorikeet-FBA, 170 MHz speed grade: CLK_REF at 170 MHz in BUF, DIR, PCLK and SCAN_CLK as in the 155 MHz grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 4000                  # ceiling: about twice the 1,801 cells of the first synthesis, the four sites included

[limits]
ir_drop_pct = 1.5             # half of the 3% static IR limit; each site takes the other half

[routing]
top_layer = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"

# clocks in BUF: core on CLK_REF at 170 MHz, RCLK at half of it
[[timing.clock]]
name = ["CLK_REF"]
modes = ["buf", "dir"]
period_ns = 5.882
uncertainty_ns = [0.05, 0.177]

[[timing.clock]]
name = ["CORE_CLK"]
modes = ["buf"]
period_ns = 5.882
uncertainty_ns = [0.05, 0.177]

[[timing.clock]]
name = ["RCLK_LAUNCH", "RCLK"]
modes = ["buf"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.353]

# clocks in DIR: core on FCLK at 100 MHz, RCLK at half of it
[[timing.clock]]
name = ["CORE_CLK"]
modes = ["dir"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["RCLK_LAUNCH", "RCLK"]
modes = ["dir"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# clocks in both functional modes
[[timing.clock]]
name = ["FCLK"]
modes = ["buf", "dir"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["PCLK"]
modes = ["buf", "dir"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift: every clock root on SCAN_CLK at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# fail stream, launched on FCLK rise at the tester
[[timing.port]]
name = ["FAIL_D*", "FAIL_V"]
modes = ["buf", "dir"]
input_ns = [1.0, 4.5]
against = "pin"

# readout, HOLD and ABORT: setup 45% of the RCLK period, hold 1.0 ns, against RCLK at its pin
[[timing.port]]
name = ["RD_D*", "RD_V", "HOLD", "ABORT"]
modes = ["buf"]
output_ns = [-1.0, 5.294]
against = "pin"

[[timing.port]]
name = ["RD_D*", "RD_V", "HOLD", "ABORT"]
modes = ["dir"]
output_ns = [-1.0, 9.0]
against = "pin"

# APB against PCLK at its pin
[[timing.port]]
name = ["PADDR*", "PWDATA*", "PSEL", "PENABLE", "PWRITE"]
modes = ["buf", "dir"]
input_ns = [2.0, 16.0]
against = "pin"

[[timing.port]]
name = ["PRDATA*", "PREADY", "PSLVERR"]
modes = ["buf", "dir"]
output_ns = [0.0, 18.0]
against = "pin"

# one fail vector per site per core cycle, measured by the testbench in DIR
[[goal]]
figure = "bench_site_vectors_per_kcycle"
min = 1000

# same bank, another word every vector: one extra cycle a vector, in steady state and under a full offer with HOLD
[[goal]]
figure = "bench_same_bank_steady_vectors_per_kcycle"
min = 500

[[goal]]
figure = "bench_same_bank_full_offer_vectors_per_kcycle"
min = 500

# outline of the 155 MHz grade, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3670000
