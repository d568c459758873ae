# Grid partition sign-off, hold and transition ECO on the speed revision (release 1.4)
include = "signoff/bev_grid_speed_eco.limits.toml"
design = "designs/bev_grid_speed.json"

# The ECO's database and the routed base that it starts from
[vars]
eco = "build/speed/build/bev_grid/eco"
base = "build/speed/build/bev_grid/layout"

[files]
synth = "build/speed/build/bev_grid/synth/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# The ECO adds and resizes buffers on the routed base. The supply straps are
# compared by the ECO's own grid check, since the signal wires share their
# layers.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the ECO leaves RTL, macros, pins, power grid and clock tree as they are"

# Cells added, resized or moved, against the speed grid's instances
[[goal]]
figure = "changed_cells_pct"
value = "(cells_added + cells_resized + cells_moved) * 100 / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

# The update ports' earliest launch, a lane's output register, derived in
# the partition's constraints
[[timing.port]]
name = ["upd_valid*", "upd_cell*", "upd_data*"]
input_ns = [0.015, 0.583]

# Port budgets of the partition, derived in its constraints: each side of a
# registered boundary keeps 250 ps of the 833 ps cycle
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.583]
output_ns = [0.0, 0.583]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# The output stream's stall tests of release 1.4, which run the grid's drain
# and its resend loop, in a bench of their own because the design's bench
# holds its twelve runs
[[extra_bench]]
top = "struma_bev_tb"
files = [
  "build/speed/rtl/sram_256x128.sv",
  "build/speed/rtl/sram_256x64.sv",
  "build/speed/rtl/reset_sync.sv",
  "build/speed/rtl/bev_lane_writer.sv",
  "build/speed/rtl/bev_lane_reader.sv",
  "build/speed/rtl/bev_lane_pipe.sv",
  "build/speed/rtl/bev_lane_output.sv",
  "build/speed/rtl/bev_lane.sv",
  "build/speed/rtl/bev_top_ingress.sv",
  "build/speed/rtl/bev_top_egress.sv",
  "build/speed/rtl/bev_top_lite.sv",
  "build/speed/rtl/bev_top_sequencer.sv",
  "build/speed/rtl/bev_top_counters.sv",
  "build/speed/rtl/struma_bev.sv",
  "build/speed/model/bev_model_pkg.sv",
  "build/speed/tb/struma_bev_tb.sv",
]
plusargs = ["+test=stall_beats +seed=16", "+test=stall_period +seed=17"]

[[mode]]
name = "func"
sdc = ["speed/constraints/eco/bev_grid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["speed/constraints/eco/bev_grid_shift.sdc"]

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
