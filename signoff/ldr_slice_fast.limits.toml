# Speed grade: the main clock at 1.10 GHz at SS; every other clock, budget and bar as the 1.05 GHz grade
kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Outline at RTL freeze: 62% utilization
[[goal]]
figure = "die_area_um2"
min = 13280
max = 13420
