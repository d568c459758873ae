# Top-level sign-off, speed revision (release 1.4)
include = "signoff/struma_bev_speed.limits.toml"
design = "designs/struma_bev_speed.json"

# axil_clk is clk divided by two outside the block, with coinciding rising edges
related_clocks = [["core_clk", "lite_clk"]]

# The speed databases, the base floorplan whose pins lp copies and the
# partitions' speed runs
[vars]
speed = "build/speed/build/struma_bev/layout"
base = "build/struma_bev/layout"
lane = "build/speed/build/bev_lane/layout"
grid = "build/speed/build/bev_grid/layout"
lane_run = "build/signoff/bev_lane_speed"
grid_run = "build/signoff/bev_grid_speed"

[files]
synth = "build/speed/build/struma_bev/synth/synth.v"
def = "$speed/final.def"
gds = "$speed/final.gds"

# A new implementation at 1.2 GHz. Its pins are lp's moved with their
# edges, as area's are, so ports and pin order are held to the base
# floorplan, which area's own check holds them to, and shapes and outline
# are not.
[frozen]
start = "$base/1_floorplan.def"
keep = ["ports", "pin_order"]
reason = "release 1.4 is laid out again from its own netlist at 1.2 GHz on outlines re-derived at 56% utilization, with the ports and pin order of release 1.3"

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

# scan ports, which the specification leaves to the implementation, timed
# with the tester's budget in scan shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In functional mode the scan ports carry no data and keep a nominal budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# The tests of DROPPED of release 1.1 and the output stream's stall tests of
# release 1.4, in a bench of their own because the design's bench holds its
# twelve runs
[[extra_bench]]
top = "struma_bev_tb"
files = [
  "build/speed/model/bev_model_pkg.sv",
  "build/speed/tb/struma_bev_tb.sv",
]
plusargs = ["+test=dropped_padding +seed=12", "+test=dropped_pair +seed=13", "+test=dropped_read +seed=14", "+test=dropped_reset +seed=15",
  "+test=stall_beats +seed=16", "+test=stall_period +seed=17"]

[[mode]]
name = "func"
sdc = ["speed/constraints/struma_bev_func.sdc"]

[[mode]]
name = "shift"
sdc = ["speed/constraints/struma_bev_shift.sdc"]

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
lef = "$lane/routed/bev_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/routed/bev_lane_SS.lib", typical = "$lane/routed/bev_lane_TT.lib", fast = "$lane/routed/bev_lane_FF.lib" }
report = "$lane_run/report.json"

[[macro]]
name = "bev_grid"
lef = "$grid/routed/bev_grid.lef"
gds = "$grid/final.gds"
lib = { slow = "$grid/routed/bev_grid_SS.lib", typical = "$grid/routed/bev_grid_TT.lib", fast = "$grid/routed/bev_grid_FF.lib" }
report = "$grid_run/report.json"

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

# Supply feed points standing for the NPU's supply: 16 um pads every
# 43.2 um across and 50 um up, VDD and VSS columns interleaved 21.6 um apart,
# three points along the M9 strap under each pad
[power]
sources.VDD = [
  ["M9", 7.98, 24.0], ["M9", 7.98, 30.0], ["M9", 7.98, 36.0], ["M9", 7.98, 74.0], ["M9", 7.98, 80.0], ["M9", 7.98, 86.0], ["M9", 7.98, 124.0], ["M9", 7.98, 130.0], ["M9", 7.98, 136.0],
  ["M9", 7.98, 174.0], ["M9", 7.98, 180.0], ["M9", 7.98, 186.0], ["M9", 7.98, 224.0], ["M9", 7.98, 230.0], ["M9", 7.98, 236.0], ["M9", 7.98, 274.0], ["M9", 7.98, 280.0], ["M9", 7.98, 286.0],
  ["M9", 51.18, 24.0], ["M9", 51.18, 30.0], ["M9", 51.18, 36.0], ["M9", 51.18, 74.0], ["M9", 51.18, 80.0], ["M9", 51.18, 86.0], ["M9", 51.18, 124.0], ["M9", 51.18, 130.0], ["M9", 51.18, 136.0],
  ["M9", 51.18, 174.0], ["M9", 51.18, 180.0], ["M9", 51.18, 186.0], ["M9", 51.18, 224.0], ["M9", 51.18, 230.0], ["M9", 51.18, 236.0], ["M9", 51.18, 274.0], ["M9", 51.18, 280.0], ["M9", 51.18, 286.0],
  ["M9", 94.38, 24.0], ["M9", 94.38, 30.0], ["M9", 94.38, 36.0], ["M9", 94.38, 74.0], ["M9", 94.38, 80.0], ["M9", 94.38, 86.0], ["M9", 94.38, 124.0], ["M9", 94.38, 130.0], ["M9", 94.38, 136.0],
  ["M9", 94.38, 174.0], ["M9", 94.38, 180.0], ["M9", 94.38, 186.0], ["M9", 94.38, 224.0], ["M9", 94.38, 230.0], ["M9", 94.38, 236.0], ["M9", 94.38, 274.0], ["M9", 94.38, 280.0], ["M9", 94.38, 286.0],
  ["M9", 137.58, 24.0], ["M9", 137.58, 30.0], ["M9", 137.58, 36.0], ["M9", 137.58, 74.0], ["M9", 137.58, 80.0], ["M9", 137.58, 86.0], ["M9", 137.58, 124.0], ["M9", 137.58, 130.0], ["M9", 137.58, 136.0],
  ["M9", 137.58, 174.0], ["M9", 137.58, 180.0], ["M9", 137.58, 186.0], ["M9", 137.58, 224.0], ["M9", 137.58, 230.0], ["M9", 137.58, 236.0], ["M9", 137.58, 274.0], ["M9", 137.58, 280.0], ["M9", 137.58, 286.0],
  ["M9", 180.78, 24.0], ["M9", 180.78, 30.0], ["M9", 180.78, 36.0], ["M9", 180.78, 74.0], ["M9", 180.78, 80.0], ["M9", 180.78, 86.0], ["M9", 180.78, 124.0], ["M9", 180.78, 130.0], ["M9", 180.78, 136.0],
  ["M9", 180.78, 174.0], ["M9", 180.78, 180.0], ["M9", 180.78, 186.0], ["M9", 180.78, 224.0], ["M9", 180.78, 230.0], ["M9", 180.78, 236.0], ["M9", 180.78, 274.0], ["M9", 180.78, 280.0], ["M9", 180.78, 286.0],
]
sources.VSS = [
  ["M9", 29.58, 24.0], ["M9", 29.58, 30.0], ["M9", 29.58, 36.0], ["M9", 29.58, 74.0], ["M9", 29.58, 80.0], ["M9", 29.58, 86.0], ["M9", 29.58, 124.0], ["M9", 29.58, 130.0], ["M9", 29.58, 136.0],
  ["M9", 29.58, 174.0], ["M9", 29.58, 180.0], ["M9", 29.58, 186.0], ["M9", 29.58, 224.0], ["M9", 29.58, 230.0], ["M9", 29.58, 236.0], ["M9", 29.58, 274.0], ["M9", 29.58, 280.0], ["M9", 29.58, 286.0],
  ["M9", 72.78, 24.0], ["M9", 72.78, 30.0], ["M9", 72.78, 36.0], ["M9", 72.78, 74.0], ["M9", 72.78, 80.0], ["M9", 72.78, 86.0], ["M9", 72.78, 124.0], ["M9", 72.78, 130.0], ["M9", 72.78, 136.0],
  ["M9", 72.78, 174.0], ["M9", 72.78, 180.0], ["M9", 72.78, 186.0], ["M9", 72.78, 224.0], ["M9", 72.78, 230.0], ["M9", 72.78, 236.0], ["M9", 72.78, 274.0], ["M9", 72.78, 280.0], ["M9", 72.78, 286.0],
  ["M9", 115.98, 24.0], ["M9", 115.98, 30.0], ["M9", 115.98, 36.0], ["M9", 115.98, 74.0], ["M9", 115.98, 80.0], ["M9", 115.98, 86.0], ["M9", 115.98, 124.0], ["M9", 115.98, 130.0], ["M9", 115.98, 136.0],
  ["M9", 115.98, 174.0], ["M9", 115.98, 180.0], ["M9", 115.98, 186.0], ["M9", 115.98, 224.0], ["M9", 115.98, 230.0], ["M9", 115.98, 236.0], ["M9", 115.98, 274.0], ["M9", 115.98, 280.0], ["M9", 115.98, 286.0],
  ["M9", 159.18, 24.0], ["M9", 159.18, 30.0], ["M9", 159.18, 36.0], ["M9", 159.18, 74.0], ["M9", 159.18, 80.0], ["M9", 159.18, 86.0], ["M9", 159.18, 124.0], ["M9", 159.18, 130.0], ["M9", 159.18, 136.0],
  ["M9", 159.18, 174.0], ["M9", 159.18, 180.0], ["M9", 159.18, 186.0], ["M9", 159.18, 224.0], ["M9", 159.18, 230.0], ["M9", 159.18, 236.0], ["M9", 159.18, 274.0], ["M9", 159.18, 280.0], ["M9", 159.18, 286.0],
]

# Every AXI4-Lite response is OKAY, as the interface states
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the slave has no error response: unused and read-only addresses answer OKAY"

# The widest register holds 18 bits, so the upper write data and its strobe
# are never stored
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no register has bits above 17, so bits 31 to 18 and their byte strobe are not stored"
