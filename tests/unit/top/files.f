tests/unit/top/top_unit_pkg.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
model/cells/ICGx1_ASAP7_75t_L.sv
rtl/bev_top_ingress.sv
rtl/bev_top_sequencer.sv
rtl/bev_top_egress.sv
rtl/bev_top_counters.sv
rtl/bev_top_lite.sv
rtl/struma_bev.sv
tests/unit/top/bev_lane.sv
tests/unit/top/bev_grid.sv
tests/unit/top/struma_bev_unit_tb.sv
