// Load stream ingress
module bev_top_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [511:0] s_axis_load_tdata,
  input  logic         s_axis_load_tvalid,
  output logic         s_axis_load_tready,
  input  logic         s_axis_load_tlast,

  input  logic         reads_complete,
  input  logic [271:0] committed_coef,
  output logic [271:0] tile_coef,

  output logic [3:0]   load_valid,
  output logic [511:0] load_data,
  output logic [3:0]   load_last,

  output logic         tile_closed,
  output logic [7:0]   tile_groups,
  output logic         tile_malformed,
  output logic         set_taken,
  output logic         loading
);

  logic         ready_q;
  logic         tile_first;
  logic         handshake;
  logic         first_handshake;

  logic         in_valid;
  logic         in_last;
  logic [511:0] in_data;
  logic         in_gated_clk;

  logic [1:0]   beat_phase;
  logic [7:0]   group_count;
  logic         overflow;
  logic         group_ends;
  logic         tile_full;
  logic         forward;
  logic         forward_last;

  // Gate the port ready with the reset so that it falls on the edge that asserts it
  assign s_axis_load_tready = ready_q & reset_n;

  assign handshake = s_axis_load_tvalid & s_axis_load_tready;
  assign first_handshake = handshake & tile_first;

  // Close after tlast, reopen once every lane has issued its last read.
  // Ready resets high so that the first cycle after release can take a beat,
  // which reaches the lanes on the first edge at which they run.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b1;
    end else if (handshake && s_axis_load_tlast) begin
      ready_q <= 1'b0;
    end else if (reads_complete) begin
      ready_q <= 1'b1;
    end
  end

  // Mark the next beat as the first of a tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_first <= 1'b1;
    end else if (handshake) begin
      tile_first <= s_axis_load_tlast;
    end
  end

  // Take the committed coefficients on the first beat
  always_ff @(posedge clk) begin
    if (first_handshake) begin
      tile_coef <= committed_coef;
    end
  end

  // Register the accepted beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      set_taken <= 1'b0;
    end else begin
      in_valid <= handshake;
      in_last <= handshake & s_axis_load_tlast;
      set_taken <= first_handshake;
    end
  end

  // The data register loads on every edge while the port is open, qualified by in_valid
  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (in_gated_clk)
  );

  always_ff @(posedge in_gated_clk) begin
    in_data <= s_axis_load_tdata;
  end

  // Count beats and groups of the tile
  assign group_ends = beat_phase == 2'd2;
  assign tile_full = group_ends & (group_count == 8'd127);
  assign forward = in_valid & !overflow;
  assign forward_last = in_last | tile_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_phase <= 2'd0;
      group_count <= 8'd0;
      overflow <= 1'b0;
    end else if (in_last) begin
      beat_phase <= 2'd0;
      group_count <= 8'd0;
      overflow <= 1'b0;
    end else if (forward) begin
      if (group_ends) begin
        beat_phase <= 2'd0;
        group_count <= group_count + 8'd1;
        overflow <= tile_full;
      end else begin
        beat_phase <= beat_phase + 2'd1;
      end
    end
  end

  // Close the tile on its last beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_closed <= 1'b0;
      tile_groups <= 8'd0;
      tile_malformed <= 1'b0;
      loading <= 1'b0;
    end else begin
      tile_closed <= in_last;
      tile_malformed <= in_last & (overflow | !group_ends);
      if (in_last) begin
        tile_groups <= group_count + {7'd0, group_ends & !overflow};
      end
      if (in_valid) begin
        loading <= !in_last;
      end
    end
  end

  // Drive one slice per lane
  for (genvar sweep = 0; sweep < 4; sweep++) begin : g_slice
    logic         slice_gated_clk;
    logic [127:0] slice_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        load_valid[sweep] <= 1'b0;
        load_last[sweep] <= 1'b0;
      end else begin
        load_valid[sweep] <= forward;
        load_last[sweep] <= forward & forward_last;
      end
    end

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_gated_clk)
    );

    always_ff @(posedge slice_gated_clk) begin
      slice_q <= in_data[128*sweep +: 128];
    end

    assign load_data[128*sweep +: 128] = slice_q;
  end

endmodule
