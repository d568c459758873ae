// Core event counters
module bev_top_counters (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        set_taken,
  input  logic        tile_malformed,
  input  logic [7:0]  lane_dropped,
  input  logic        grid_conflict,
  input  logic        tile_sent,

  output logic [31:0] sets,
  output logic [31:0] malformed,
  output logic [127:0] dropped,
  output logic [31:0] conflicts,
  output logic [31:0] tiles
);

  logic [7:0] dropped_q;
  logic       conflict_q;

  // Register the partition counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_q <= 8'd0;
      conflict_q <= 1'b0;
    end else begin
      dropped_q <= lane_dropped;
      conflict_q <= grid_conflict;
    end
  end

  // Count tile events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sets <= 32'd0;
      malformed <= 32'd0;
      conflicts <= 32'd0;
      tiles <= 32'd0;
    end else begin
      sets <= sets + {31'd0, set_taken};
      malformed <= malformed + {31'd0, tile_malformed};
      conflicts <= conflicts + {31'd0, conflict_q};
      tiles <= tiles + {31'd0, tile_sent};
    end
  end

  // Count dropped pillars of each sweep
  for (genvar sweep = 0; sweep < 4; sweep++) begin : g_dropped
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        dropped[32*sweep +: 32] <= 32'd0;
      end else begin
        dropped[32*sweep +: 32] <= dropped[32*sweep +: 32] + {30'd0, dropped_q[2*sweep +: 2]};
      end
    end
  end

endmodule
