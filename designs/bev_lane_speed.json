{
  "top": "bev_lane",
  "files": [
    "build/speed/rtl/bev_pkg.sv",
    "build/speed/rtl/clock_gate.sv",
    "build/speed/rtl/sram_256x128.sv",
    "build/speed/rtl/sram_256x64.sv",
    "build/speed/rtl/bev_lane_writer.sv",
    "build/speed/rtl/bev_lane_reader.sv",
    "build/speed/rtl/bev_lane_pipe.sv",
    "build/speed/rtl/bev_lane_output.sv",
    "build/speed/rtl/bev_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "struma_bev_tb",
    "files": [
      "build/speed/rtl/regfile_128x64.sv",
      "build/speed/rtl/reset_sync.sv",
      "build/speed/rtl/bev_grid_fifo.sv",
      "build/speed/rtl/bev_grid_arbiter.sv",
      "build/speed/rtl/bev_grid_crossbar.sv",
      "build/speed/rtl/bev_grid_bank.sv",
      "build/speed/rtl/bev_grid_drain.sv",
      "build/speed/rtl/bev_grid.sv",
      "build/speed/rtl/bev_top_ingress.sv",
      "build/speed/rtl/bev_top_egress.sv",
      "build/speed/rtl/bev_top_lite.sv",
      "build/speed/rtl/bev_top_sequencer.sv",
      "build/speed/rtl/bev_top_counters.sv",
      "build/speed/rtl/struma_bev.sv",
      "build/speed/model/bev_model_pkg.sv",
      "build/speed/tb/struma_bev_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=malformed +seed=3",
      "+test=commit +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_lite +seed=6",
      "+test=reset_both +seed=7",
      "+test=first_tile +seed=8 +verilator+rand+reset+2",
      "+test=drain_stall +seed=9",
      "+test=boundary +seed=10",
      "+test=registers +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/speed/model/bev_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "speed/constraints/bev_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
