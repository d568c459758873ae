# Grid partition (bev_grid), speed revision with the hold and transition ECO (speed_eco), from the Struma-BEV requirements
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the estimate of 24,000
cells = 48000

[limits]
size_ratio = 1.0
# share of the 3% static drop per rail; the top takes 1.8%
ir_drop_pct = 1.2

[timing]
# raised for aging margin: 100 ps on signal nets after the ECO
max_slew_ns = 0.100

[[timing.clock]]
name = "core_clk"
modes = ["func"]
# 1.2 GHz speed grade
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# activity from the sustained workload run of the bench, the whole run
workload = "+test=workload"
macro_mw.fakeregfile_128x64 = 1.8

# outline: cells and the sixteen register files at 56% utilization, a
# ceiling that stacks with the lanes' inside the top's slot
[[goal]]
figure = "die_area_um2"
max = 18000

# power on the workload at TT at 0.833 ns, a tile's energy within about
# 2% of release 1.3's
[[goal]]
figure = "power_mw"
max = 90
