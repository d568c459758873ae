# Lane partition (bev_lane), speed revision (speed), from the Struma-BEV requirements
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the estimate of 20,000
cells = 40000

[limits]
size_ratio = 1.0
# share of the 3% static drop per rail; the top takes 1.8%
ir_drop_pct = 1.2

[timing]
max_slew_ns = 0.140

[[timing.clock]]
name = "core_clk"
modes = ["func"]
# 1.2 GHz speed grade
period_ns = 0.833
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# activity from the sustained workload run of the bench, the whole run
workload = "+test=workload"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 2.5

# outline: cells and both sweep-buffer macros at 56% utilization, a
# ceiling that stacks with the grid's inside the top's slot
[[goal]]
figure = "die_area_um2"
max = 8000
