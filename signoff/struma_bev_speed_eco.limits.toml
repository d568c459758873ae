# Top level (struma_bev), speed revision with the hold and transition ECO (speed_eco), from the Struma-BEV requirements
kind = "block"
kit = "asap7"

# ceiling on the top's own synthesized cells: twice the estimate of 9,000
cells = 18000

[limits]
size_ratio = 1.0
# share of the 3% static drop per rail; each partition takes 1.2%
ir_drop_pct = 1.8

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
name = "lite_clk"
modes = ["func"]
# 600 MHz, core_clk divided by two
period_ns = 1.666
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# load stream, source across the NPU
[[timing.port]]
name = ["s_axis_load_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# output stream, the backbone abuts the block
[[timing.port]]
name = ["m_axis_bev_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# AXI4-Lite, on lite_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# activity from the sustained workload run of the bench, the whole run
workload = "+test=workload"

# steady tile period on full, conflict-free tiles (FIGURE tile_cycles)
[[goal]]
figure = "bench_tile_cycles"
max = 660

# outline: release 1.0's ceiling, so that the faster grade takes the same
# place in the NPU; the lane and grid ceilings stacked with two channels and
# the ring come to 63,500 um2
[[goal]]
figure = "die_area_um2"
max = 64000

# power on the workload at TT at 0.833 ns, a tile's energy within about
# 2% of release 1.3's
[[goal]]
figure = "power_mw"
max = 165
