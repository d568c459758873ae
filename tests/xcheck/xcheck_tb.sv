// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;
  bit   checking = 0;

  // Data and addresses stay unknown, so no control output may depend on them
  logic [511:0] s_axis_load_tdata = 'x;
  logic         s_axis_load_tvalid = 1'b0;
  logic         s_axis_load_tready;
  logic         s_axis_load_tlast = 'x;
  logic [511:0] m_axis_bev_tdata;
  logic         m_axis_bev_tvalid;
  logic         m_axis_bev_tready = 1'b0;
  logic         m_axis_bev_tlast;
  logic [7:0]   s_axil_awaddr = 'x;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = 'x;
  logic [3:0]   s_axil_wstrb = 'x;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = 'x;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = 'x;
  logic [23:0]  scan_out;

  struma_bev dut (.*);

  // Clocks, axil_clk rising with every other clk edge
  always begin
    #0.5;
    clk = 1'b1;
    axil_clk = ~axil_clk;
    #0.5;
    clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Check every control output on each falling edge once both resets are done
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({s_axis_load_tready, m_axis_bev_tvalid, m_axis_bev_tlast, s_axil_awready,
                      s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, scan_out})) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: unknown control output: tready %b tvalid %b tlast %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %b",
                   cycle, s_axis_load_tready, m_axis_bev_tvalid, m_axis_bev_tlast, s_axil_awready,
                   s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, scan_out);
        end
      end
    end
  end

  initial begin
    $display("xcheck: applying both resets from an unknown state");
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    axil_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    checking = 1;

    // Idle through the grid clear
    $display("xcheck: idle through the grid clear");
    repeat (200) @(posedge clk);

    // One register read with a known address
    $display("xcheck: register read");
    @(posedge axil_clk);
    s_axil_araddr <= 8'h44;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    s_axil_araddr <= 'x;
    do @(posedge axil_clk); while (!s_axil_rvalid);
    s_axil_rready <= 1'b0;

    // One short tile of invalid pillars, drained with the ready held high
    $display("xcheck: short tile");
    m_axis_bev_tready <= 1'b1;
    for (int beat = 0; beat < 3; beat++) begin
      @(posedge clk);
      s_axis_load_tvalid <= 1'b1;
      s_axis_load_tdata <= '0;
      s_axis_load_tlast <= (beat == 2);
      do @(posedge clk); while (!s_axis_load_tready);
      s_axis_load_tvalid <= 1'b0;
      s_axis_load_tdata <= 'x;
      s_axis_load_tlast <= 'x;
    end
    repeat (800) @(posedge clk);

    if (errors == 0) begin
      $display("xcheck: PASS, no control output unknown in %0d cycles", cycle);
    end else begin
      $error("xcheck: FAIL, %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
