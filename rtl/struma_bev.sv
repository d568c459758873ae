// Struma-BEV top level
module struma_bev (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic [511:0] s_axis_load_tdata,
  input  logic         s_axis_load_tvalid,
  output logic         s_axis_load_tready,
  input  logic         s_axis_load_tlast,

  output logic [511:0] m_axis_bev_tdata,
  output logic         m_axis_bev_tvalid,
  input  logic         m_axis_bev_tready,
  output logic         m_axis_bev_tlast,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic         core_reset_n;
  logic         lite_reset_n;
  logic [4:0]   partition_reset_n;

  logic [271:0] committed_coef;
  logic [271:0] tile_coef;
  logic [3:0]   load_valid;
  logic [511:0] load_data;
  logic [3:0]   load_last;
  logic         tile_closed;
  logic [7:0]   tile_groups;
  logic         tile_malformed;
  logic         set_taken;
  logic         loading;

  logic         ctl_start;
  logic         ctl_lanes_done;
  logic         reads_complete;
  logic         scattering;
  logic         draining;
  logic         clearing;

  logic [3:0]   lane_reads_done;
  logic [3:0]   lane_done;
  logic [7:0]   lane_dropped;
  logic         grid_drain_done;
  logic         grid_conflict;

  logic [7:0]   upd_valid;
  logic [71:0]  upd_cell;
  logic [511:0] upd_data;
  logic [7:0]   upd_credit;

  logic         drain_valid;
  logic [7:0]   drain_beat;
  logic [511:0] drain_data;
  logic         drain_last;
  logic         drain_accept;
  logic         tile_sent;

  logic [31:0]  sets;
  logic [31:0]  malformed;
  logic [127:0] dropped;
  logic [31:0]  conflicts;
  logic [31:0]  tiles;

  // Synchronize each reset in its own domain
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_lite_reset_sync (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .rst_out_n (lite_reset_n)
  );

  // Re-register the core reset for each partition
  always_ff @(posedge clk) begin
    partition_reset_n <= {5{core_reset_n}};
  end

  // Load ingress
  bev_top_ingress u_ingress (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .s_axis_load_tdata  (s_axis_load_tdata),
    .s_axis_load_tvalid (s_axis_load_tvalid),
    .s_axis_load_tready (s_axis_load_tready),
    .s_axis_load_tlast  (s_axis_load_tlast),
    .reads_complete     (reads_complete),
    .committed_coef     (committed_coef),
    .tile_coef          (tile_coef),
    .load_valid         (load_valid),
    .load_data          (load_data),
    .load_last          (load_last),
    .tile_closed        (tile_closed),
    .tile_groups        (tile_groups),
    .tile_malformed     (tile_malformed),
    .set_taken          (set_taken),
    .loading            (loading)
  );

  // Tile sequencer
  bev_top_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .tile_closed     (tile_closed),
    .lane_reads_done (lane_reads_done),
    .lane_done       (lane_done),
    .grid_drain_done (grid_drain_done),
    .ctl_start       (ctl_start),
    .ctl_lanes_done  (ctl_lanes_done),
    .reads_complete  (reads_complete),
    .scattering      (scattering),
    .draining        (draining),
    .clearing        (clearing)
  );

  // Lanes
  bev_lane u_lane0 (
    .clk            (clk),
    .rst_n          (partition_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .load_valid     (load_valid[0]),
    .load_data      (load_data[127:0]),
    .load_last      (load_last[0]),
    .coef_cos       (tile_coef[15:0]),
    .coef_sin       (tile_coef[31:16]),
    .coef_tx        (tile_coef[49:32]),
    .coef_ty        (tile_coef[67:50]),
    .ctl_start      (ctl_start),
    .ctl_groups     (tile_groups),
    .ctl_reads_done (lane_reads_done[0]),
    .ctl_done       (lane_done[0]),
    .ctl_dropped    (lane_dropped[1:0]),
    .upd_valid      (upd_valid[1:0]),
    .upd_cell       (upd_cell[17:0]),
    .upd_data       (upd_data[127:0]),
    .upd_credit     (upd_credit[1:0])
  );

  bev_lane u_lane1 (
    .clk            (clk),
    .rst_n          (partition_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .load_valid     (load_valid[1]),
    .load_data      (load_data[255:128]),
    .load_last      (load_last[1]),
    .coef_cos       (tile_coef[83:68]),
    .coef_sin       (tile_coef[99:84]),
    .coef_tx        (tile_coef[117:100]),
    .coef_ty        (tile_coef[135:118]),
    .ctl_start      (ctl_start),
    .ctl_groups     (tile_groups),
    .ctl_reads_done (lane_reads_done[1]),
    .ctl_done       (lane_done[1]),
    .ctl_dropped    (lane_dropped[3:2]),
    .upd_valid      (upd_valid[3:2]),
    .upd_cell       (upd_cell[35:18]),
    .upd_data       (upd_data[255:128]),
    .upd_credit     (upd_credit[3:2])
  );

  bev_lane u_lane2 (
    .clk            (clk),
    .rst_n          (partition_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .load_valid     (load_valid[2]),
    .load_data      (load_data[383:256]),
    .load_last      (load_last[2]),
    .coef_cos       (tile_coef[151:136]),
    .coef_sin       (tile_coef[167:152]),
    .coef_tx        (tile_coef[185:168]),
    .coef_ty        (tile_coef[203:186]),
    .ctl_start      (ctl_start),
    .ctl_groups     (tile_groups),
    .ctl_reads_done (lane_reads_done[2]),
    .ctl_done       (lane_done[2]),
    .ctl_dropped    (lane_dropped[5:4]),
    .upd_valid      (upd_valid[5:4]),
    .upd_cell       (upd_cell[53:36]),
    .upd_data       (upd_data[383:256]),
    .upd_credit     (upd_credit[5:4])
  );

  bev_lane u_lane3 (
    .clk            (clk),
    .rst_n          (partition_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .load_valid     (load_valid[3]),
    .load_data      (load_data[511:384]),
    .load_last      (load_last[3]),
    .coef_cos       (tile_coef[219:204]),
    .coef_sin       (tile_coef[235:220]),
    .coef_tx        (tile_coef[253:236]),
    .coef_ty        (tile_coef[271:254]),
    .ctl_start      (ctl_start),
    .ctl_groups     (tile_groups),
    .ctl_reads_done (lane_reads_done[3]),
    .ctl_done       (lane_done[3]),
    .ctl_dropped    (lane_dropped[7:6]),
    .upd_valid      (upd_valid[7:6]),
    .upd_cell       (upd_cell[71:54]),
    .upd_data       (upd_data[511:384]),
    .upd_credit     (upd_credit[7:6])
  );

  // Grid
  bev_grid u_grid (
    .clk            (clk),
    .rst_n          (partition_reset_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .upd_valid      (upd_valid),
    .upd_cell       (upd_cell),
    .upd_data       (upd_data),
    .upd_credit     (upd_credit),
    .ctl_lanes_done (ctl_lanes_done),
    .ctl_drain_done (grid_drain_done),
    .ctl_conflict   (grid_conflict),
    .drain_valid    (drain_valid),
    .drain_beat     (drain_beat),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .drain_accept   (drain_accept)
  );

  // Output egress
  bev_top_egress u_egress (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .draining          (draining),
    .drain_valid       (drain_valid),
    .drain_beat        (drain_beat),
    .drain_data        (drain_data),
    .drain_last        (drain_last),
    .drain_accept      (drain_accept),
    .m_axis_bev_tdata  (m_axis_bev_tdata),
    .m_axis_bev_tvalid (m_axis_bev_tvalid),
    .m_axis_bev_tready (m_axis_bev_tready),
    .m_axis_bev_tlast  (m_axis_bev_tlast),
    .tile_sent         (tile_sent)
  );

  // Counters
  bev_top_counters u_counters (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .set_taken      (set_taken),
    .tile_malformed (tile_malformed),
    .lane_dropped   (lane_dropped),
    .grid_conflict  (grid_conflict),
    .tile_sent      (tile_sent),
    .sets           (sets),
    .malformed      (malformed),
    .dropped        (dropped),
    .conflicts      (conflicts),
    .tiles          (tiles)
  );

  // AXI4-Lite registers
  bev_top_lite u_lite (
    .axil_clk       (axil_clk),
    .reset_n        (lite_reset_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .committed_coef (committed_coef),
    .core_reset_n   (core_reset_n),
    .status         ({clearing, draining, scattering, loading}),
    .sets           (sets),
    .malformed      (malformed),
    .dropped        (dropped),
    .conflicts      (conflicts),
    .tiles          (tiles)
  );

  // Tie off the top's own chains, which are stitched in layout
  assign scan_out[23:20] = 4'd0;

endmodule
