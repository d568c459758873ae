# Top-level sign-off
include = "signoff/struma_bev.limits.toml"
design = "designs/struma_bev.json"

# axil_clk is clk divided by two outside the block, with coinciding rising edges
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/struma_bev/synth/synth.v"
def = "build/struma_bev/layout/final.def"
gds = "build/struma_bev/layout/final.gds"

# the functional ports keep their budgets in scan shift
[[timing.port]]
name = ["s_axis_load_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_axis_bev_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports, which the specification leaves to the implementation
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/struma_bev_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/struma_bev_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "bev_lane"
lef = "build/bev_lane/layout/routed/bev_lane.lef"
gds = "build/bev_lane/layout/final.gds"
lib = { slow = "build/bev_lane/layout/routed/bev_lane_SS.lib", typical = "build/bev_lane/layout/routed/bev_lane_TT.lib", fast = "build/bev_lane/layout/routed/bev_lane_FF.lib" }

[[macro]]
name = "bev_grid"
lef = "build/bev_grid/layout/routed/bev_grid.lef"
gds = "build/bev_grid/layout/final.gds"
lib = { slow = "build/bev_grid/layout/routed/bev_grid_SS.lib", typical = "build/bev_grid/layout/routed/bev_grid_TT.lib", fast = "build/bev_grid/layout/routed/bev_grid_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "the synchronizers stay off the scan chains, so shift mode sees the same structure as func"
