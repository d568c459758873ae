# Grid partition sign-off, low-power revision (release 1.2)
include = "signoff/bev_grid_lp.limits.toml"
design = "designs/bev_grid_lp.json"

# The lp database and the base floorplan whose pins it keeps
[vars]
lp = "build/lp/build/bev_grid/layout"
base = "build/bev_grid/layout"

[files]
synth = "build/lp/build/bev_grid/synth/synth.v"
def = "$lp/final.def"
gds = "$lp/final.gds"

# A new implementation with the ports, pins and outline of release 1.0,
# held to the base floorplan, which the lp floorplan takes its pins from
[frozen]
start = "$base/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is laid out again from its own netlist, on the outline and with the pins of release 1.0"

# Port budgets of the partition, derived in its constraints: each side of a
# registered boundary keeps 250 ps of the 1000 ps cycle
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[mode]]
name = "func"
sdc = ["constraints/bev_grid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_grid_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# simulated by the top's bench beside the grid
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"
