# Lane partition sign-off, functional ECO revision (release 1.1)
include = "signoff/bev_lane_fix.limits.toml"
design = "designs/bev_lane_fix.json"

# The functional ECO's database and the routed base that it starts from
[vars]
fix = "build/bev_lane/fix"
base = "build/bev_lane/layout"

# The patched RTL, synthesized with the release 1.0 script, is the netlist
# that the ECO netlist is proved against
[files]
synth = "build/bev_lane_fix/synth/synth.v"
def = "$fix/final.def"
gds = "$fix/final.gds"

# The ECO copies the changed registers' cones into the routed base and
# removes the three gates of the old count, which then drive nothing. Every
# supply layer also carries signal wires or their vias, so the supply nets are
# compared by the project's grid check.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_13210_", "_13211_", "_13212_"]
reason = "the functional ECO changes the count of dropped pillars and leaves pins, outline, power grid, clock tree and every other cell as they are"

# Cells added, resized or moved, against the base's instances
[[goal]]
figure = "changed_cells_pct"
value = "(cells_added + cells_resized + cells_moved) * 100 / (placed_cells - cells_added + cells_removed)"
max = 0.5

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

# Port budgets of the partition, derived in its constraints: each side of a
# registered boundary keeps 250 ps of the 1000 ps cycle
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# Release 1.1 tests of DROPPED, in a bench of their own because the
# design's bench holds its twelve runs
[[extra_bench]]
top = "struma_bev_tb"
files = [
  "build/fix/src/rtl/regfile_128x64.sv",
  "build/fix/src/rtl/reset_sync.sv",
  "build/fix/src/rtl/bev_grid_fifo.sv",
  "build/fix/src/rtl/bev_grid_arbiter.sv",
  "build/fix/src/rtl/bev_grid_crossbar.sv",
  "build/fix/src/rtl/bev_grid_bank.sv",
  "build/fix/src/rtl/bev_grid_drain.sv",
  "build/fix/src/rtl/bev_grid.sv",
  "build/fix/src/rtl/bev_top_ingress.sv",
  "build/fix/src/rtl/bev_top_egress.sv",
  "build/fix/src/rtl/bev_top_lite.sv",
  "build/fix/src/rtl/bev_top_sequencer.sv",
  "build/fix/src/rtl/bev_top_counters.sv",
  "build/fix/src/rtl/struma_bev.sv",
  "build/fix/src/model/bev_model_pkg.sv",
  "build/fix/src/tb/struma_bev_tb.sv",
]
plusargs = ["+test=dropped_padding +seed=12", "+test=dropped_pair +seed=13", "+test=dropped_read +seed=14", "+test=dropped_reset +seed=15"]

[[mode]]
name = "func"
sdc = ["constraints/bev_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

# simulated by the top's bench beside the lane
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"
