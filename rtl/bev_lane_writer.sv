// Lane load writer
module bev_lane_writer (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset_n,
  input  logic         load_valid,
  input  logic [127:0] load_data,
  input  logic         load_last,
  input  logic         reads_done,
  output logic         clock_enable,
  output logic         position_write,
  output logic [7:0]   position_address,
  output logic [63:0]  position_data,
  output logic         feature_write,
  output logic [7:0]   feature_address,
  output logic [127:0] feature_data
);

  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;
  logic [1:0]   phase;
  logic [7:0]   group;
  logic         tile_full;
  logic         position_beat;
  logic         feature_beat;
  logic         upper_pending;
  logic [63:0]  upper_half;

  // Register the load slice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= load_valid;
      beat_last <= load_valid & load_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    beat_data <= load_data;
  end

  // Classify the beat
  assign tile_full = group[7];
  assign position_beat = beat_valid & ~tile_full & (phase == 2'd0);
  assign feature_beat = beat_valid & ~tile_full & (phase != 2'd0);

  // Count beats within the tile
  // The group count stops at 128, so beats past the 384th write nothing and
  // never wrap onto the start of the buffers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 2'd0;
      group <= 8'd0;
    end else if (beat_last) begin
      phase <= 2'd0;
      group <= 8'd0;
    end else if (feature_beat && phase == 2'd2) begin
      phase <= 2'd0;
      group <= group + 8'd1;
    end else if (beat_valid && !tile_full) begin
      phase <= phase + 2'd1;
    end
  end

  // Hold the upper position word for one cycle
  // A last beat in the position phase ends a partial group, which is
  // discarded, so its upper word is not written.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upper_pending <= 1'b0;
    end else begin
      upper_pending <= position_beat & ~beat_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    upper_half <= beat_data[127:64];
  end

  // Drive the position buffer
  assign position_write = position_beat | upper_pending;
  assign position_address = {group[6:0], upper_pending};
  assign position_data = upper_pending ? upper_half : beat_data[63:0];

  // Drive the feature buffer
  assign feature_write = feature_beat;
  assign feature_address = {group[6:0], phase[1]};
  assign feature_data = beat_data;

  // Open the load window between tiles
  // The slice registers only clock from the end of a scatter's reads to the
  // last beat of the next tile, because the top sends no beat outside it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clock_enable <= 1'b1;
    end else if (beat_last) begin
      clock_enable <= 1'b0;
    end else if (reads_done) begin
      clock_enable <= 1'b1;
    end
  end

endmodule
