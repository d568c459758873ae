// Tile sequencer
module bev_top_sequencer (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       tile_closed,

  input  logic [3:0] lane_reads_done,
  input  logic [3:0] lane_done,
  input  logic       grid_drain_done,

  output logic       ctl_start,
  output logic       ctl_lanes_done,
  output logic       reads_complete,

  output logic       scattering,
  output logic       draining,
  output logic       clearing
);

  logic [3:0] reads_done_q;
  logic [3:0] done_q;
  logic       drain_done_q;

  logic [3:0] reads_seen;
  logic [3:0] done_seen;
  logic       reads_all;
  logic       done_all;
  logic       tile_pending;
  logic       start;

  // Register the partition pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reads_done_q <= 4'd0;
      done_q <= 4'd0;
      drain_done_q <= 1'b0;
    end else begin
      reads_done_q <= lane_reads_done;
      done_q <= lane_done;
      drain_done_q <= grid_drain_done;
    end
  end

  // Collect one pulse from every lane
  assign reads_all = &(reads_seen | reads_done_q);
  assign done_all = &(done_seen | done_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reads_seen <= 4'd0;
      done_seen <= 4'd0;
    end else begin
      reads_seen <= reads_all ? 4'd0 : reads_seen | reads_done_q;
      done_seen <= done_all ? 4'd0 : done_seen | done_q;
    end
  end

  // Start a loaded tile once the grid has drained the one before
  assign start = tile_pending & !scattering & !draining & !clearing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_pending <= 1'b0;
      ctl_start <= 1'b0;
      ctl_lanes_done <= 1'b0;
      reads_complete <= 1'b0;
      scattering <= 1'b0;
      draining <= 1'b0;
      clearing <= 1'b1;
    end else begin
      ctl_start <= start;
      ctl_lanes_done <= done_all;
      reads_complete <= reads_all;
      if (tile_closed) begin
        tile_pending <= 1'b1;
      end else if (start) begin
        tile_pending <= 1'b0;
      end
      if (start) begin
        scattering <= 1'b1;
      end else if (done_all) begin
        scattering <= 1'b0;
      end
      if (done_all) begin
        draining <= 1'b1;
      end else if (drain_done_q) begin
        draining <= 1'b0;
      end
      if (drain_done_q) begin
        clearing <= 1'b0;
      end
    end
  end

endmodule
