// Output stream egress
module bev_top_egress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         draining,

  input  logic         drain_valid,
  input  logic [7:0]   drain_beat,
  input  logic [511:0] drain_data,
  input  logic         drain_last,
  output logic         drain_accept,

  output logic [511:0] m_axis_bev_tdata,
  output logic         m_axis_bev_tvalid,
  input  logic         m_axis_bev_tready,
  output logic         m_axis_bev_tlast,

  output logic         tile_sent
);

  logic         drain_valid_q;
  logic [7:0]   drain_beat_q;
  logic         drain_last_q;
  logic [511:0] drain_data_q;
  logic         drain_gated_clk;

  logic [7:0]   beat_expected;
  logic         accept;

  logic         out_valid;
  logic         out_last;
  logic         skid_valid;
  logic         skid_last;
  logic [511:0] skid_data;
  logic         out_ready;
  logic         buffer_gated_clk;

  // Register the grid's drain beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_beat_q <= drain_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_last_q <= 1'b0;
    end else begin
      drain_last_q <= drain_last;
    end
  end

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (draining),
    .test_enable (scan_en),
    .gated_clk   (drain_gated_clk)
  );

  always_ff @(posedge drain_gated_clk) begin
    drain_data_q <= drain_data;
  end

  // Accept the expected beat while the buffer has room
  assign accept = drain_valid_q & (drain_beat_q == beat_expected) & !skid_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_expected <= 8'd0;
      drain_accept <= 1'b0;
    end else begin
      drain_accept <= accept;
      if (accept) begin
        beat_expected <= beat_expected + 8'd1;
      end
    end
  end

  // Two-entry output buffer
  assign out_ready = !out_valid | m_axis_bev_tready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (out_ready) begin
      out_valid <= skid_valid | accept;
      out_last <= skid_valid ? skid_last : accept & drain_last_q;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_last <= drain_last_q;
    end
  end

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (drain_valid_q | skid_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_gated_clk)
  );

  always_ff @(posedge buffer_gated_clk) begin
    if (out_ready) begin
      m_axis_bev_tdata <= skid_valid ? skid_data : drain_data_q;
    end else if (accept) begin
      skid_data <= drain_data_q;
    end
  end

  assign m_axis_bev_tvalid = out_valid & reset_n;
  assign m_axis_bev_tlast = out_last;

  // Flag the tile's last beat taken downstream
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= m_axis_bev_tvalid & m_axis_bev_tready & out_last;
    end
  end

endmodule
