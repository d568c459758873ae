// Struma-BEV lane partition
module bev_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         load_valid,
  input  logic [127:0] load_data,
  input  logic         load_last,
  input  logic [15:0]  coef_cos,
  input  logic [15:0]  coef_sin,
  input  logic [17:0]  coef_tx,
  input  logic [17:0]  coef_ty,
  input  logic         ctl_start,
  input  logic [7:0]   ctl_groups,
  output logic         ctl_reads_done,
  output logic         ctl_done,
  output logic [1:0]   ctl_dropped,
  output logic [1:0]   upd_valid,
  output logic [17:0]  upd_cell,
  output logic [127:0] upd_data,
  input  logic [1:0]   upd_credit
);

  localparam int OUTPUT_DEPTH = 8;

  logic               reset_n;
  logic               writer_clock_enable;
  logic               writer_clk;
  logic               pipe_clock_enable;
  logic               pipe_clk;
  logic               position_write;
  logic [7:0]         position_address;
  logic [63:0]        position_write_data;
  logic [63:0]        position_word;
  logic               feature_write;
  logic [7:0]         feature_address;
  logic [127:0]       feature_write_data;
  logic [127:0]       feature_word;
  logic               read;
  logic [7:0]         read_address;
  logic               result_valid;
  logic signed [15:0] cos;
  logic signed [15:0] sin;
  logic signed [17:0] tx;
  logic signed [17:0] ty;
  logic [1:0]         keep;
  logic [1:0]         push;
  logic [1:0]         drop;
  logic [1:0]         pop;
  logic [17:0]        target_cell;
  logic [127:0]       target_features;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Register the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Gate the load writer and the pipes
  clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (writer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Write the tile into the sweep buffers
  bev_lane_writer u_writer (
    .clk              (clk),
    .gated_clk        (writer_clk),
    .reset_n          (reset_n),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .load_last        (load_last),
    .reads_done       (ctl_reads_done),
    .clock_enable     (writer_clock_enable),
    .position_write   (position_write),
    .position_address (position_address),
    .position_data    (position_write_data),
    .feature_write    (feature_write),
    .feature_address  (feature_address),
    .feature_data     (feature_write_data)
  );

  // Share each buffer between the writer and the reader
  sram_256x64 u_position_buffer (
    .clk   (clk),
    .ce    (position_write | read),
    .we    (position_write),
    .addr  (position_write ? position_address : read_address),
    .wdata (position_write_data),
    .rdata (position_word)
  );

  sram_256x128 u_feature_buffer (
    .clk   (clk),
    .ce    (feature_write | read),
    .we    (feature_write),
    .addr  (feature_write ? feature_address : read_address),
    .wdata (feature_write_data),
    .rdata (feature_word)
  );

  // Read the tile out to the pipes
  bev_lane_reader #(
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_reader (
    .clk               (clk),
    .reset_n           (reset_n),
    .ctl_start         (ctl_start),
    .ctl_groups        (ctl_groups),
    .coef_cos          (coef_cos),
    .coef_sin          (coef_sin),
    .coef_tx           (coef_tx),
    .coef_ty           (coef_ty),
    .pop               (pop),
    .drop              (drop),
    .read              (read),
    .read_address      (read_address),
    .result_valid      (result_valid),
    .pipe_clock_enable (pipe_clock_enable),
    .cos               (cos),
    .sin               (sin),
    .tx                (tx),
    .ty                (ty),
    .reads_done        (ctl_reads_done),
    .done              (ctl_done)
  );

  // Rotate the even and odd pillars of each word
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    bev_lane_pipe u_pipe (
      .gated_clk     (pipe_clk),
      .position      (position_word[32*stream +: 32]),
      .features      (feature_word[64*stream +: 64]),
      .cos           (cos),
      .sin           (sin),
      .tx            (tx),
      .ty            (ty),
      .keep          (keep[stream]),
      .target_cell   (target_cell[9*stream +: 9]),
      .target_features (target_features[64*stream +: 64])
    );

    assign push[stream] = result_valid & keep[stream];
    assign drop[stream] = result_valid & ~keep[stream];

    bev_lane_output #(
      .DEPTH (OUTPUT_DEPTH)
    ) u_output (
      .clk           (clk),
      .reset_n       (reset_n),
      .push          (push[stream]),
      .push_cell     (target_cell[9*stream +: 9]),
      .push_features (target_features[64*stream +: 64]),
      .upd_credit    (upd_credit[stream]),
      .pop           (pop[stream]),
      .upd_valid     (upd_valid[stream]),
      .upd_cell      (upd_cell[9*stream +: 9]),
      .upd_data      (upd_data[64*stream +: 64])
    );
  end

  // Count the dropped pillars
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_dropped <= 2'd0;
    end else begin
      ctl_dropped <= {drop[1] & drop[0], drop[1] ^ drop[0]};
    end
  end

endmodule
