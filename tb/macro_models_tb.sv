// Macro model testbench
`timescale 1ns/1ps

module macro_models_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  // Sweep buffers through their wrappers
  logic         feature_ce = 1'b0;
  logic         feature_we = 1'b0;
  logic [7:0]   feature_addr = '0;
  logic [127:0] feature_wdata = '0;
  logic [127:0] feature_rdata;
  logic         position_ce = 1'b0;
  logic         position_we = 1'b0;
  logic [7:0]   position_addr = '0;
  logic [63:0]  position_wdata = '0;
  logic [63:0]  position_rdata;

  sram_256x128 u_feature (
    .clk   (clk),
    .ce    (feature_ce),
    .we    (feature_we),
    .addr  (feature_addr),
    .wdata (feature_wdata),
    .rdata (feature_rdata)
  );

  sram_256x64 u_position (
    .clk   (clk),
    .ce    (position_ce),
    .we    (position_we),
    .addr  (position_addr),
    .wdata (position_wdata),
    .rdata (position_rdata)
  );

  // Bank register file through its wrapper
  logic        bank_wen = 1'b0;
  logic [6:0]  bank_waddr = '0;
  logic [63:0] bank_wdata = '0;
  logic        bank_ren = 1'b0;
  logic [6:0]  bank_raddr = '0;
  logic [63:0] bank_rdata;

  regfile_128x64 u_bank (
    .clk   (clk),
    .wen   (bank_wen),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .ren   (bank_ren),
    .raddr (bank_raddr),
    .rdata (bank_rdata)
  );

  function automatic void check(string what, logic [127:0] got, logic [127:0] expected);
    if (got !== expected) begin
      errors++;
      $display("ERROR %s: got %h, expected %h", what, got, expected);
    end else begin
      $display("%s: ok", what);
    end
  endfunction

  task automatic feature_access(input bit write, input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    feature_ce = 1'b1;
    feature_we = write;
    feature_addr = addr;
    feature_wdata = data;
    @(negedge clk);
    feature_ce = 1'b0;
    feature_we = 1'b0;
  endtask

  task automatic position_access(input bit write, input logic [7:0] addr, input logic [63:0] data);
    @(negedge clk);
    position_ce = 1'b1;
    position_we = write;
    position_addr = addr;
    position_wdata = data;
    @(negedge clk);
    position_ce = 1'b0;
    position_we = 1'b0;
  endtask

  task automatic bank_access(input bit write, input logic [6:0] waddr, input logic [63:0] data,
                             input bit read, input logic [6:0] raddr);
    @(negedge clk);
    bank_wen = write;
    bank_waddr = waddr;
    bank_wdata = data;
    bank_ren = read;
    bank_raddr = raddr;
    @(negedge clk);
    bank_wen = 1'b0;
    bank_ren = 1'b0;
  endtask

  initial begin
    // Overwrite, never OR
    $display("sweep buffers");
    feature_access(1, 8'd17, {64'hf0f0_f0f0_f0f0_f0f0, 64'h0123_4567_89ab_cdef});
    feature_access(1, 8'd17, {64'h0f0f_0f0f_0f0f_0f0f, 64'h1000_0000_0000_0001});
    feature_access(0, 8'd17, '0);
    check("feature overwrite", feature_rdata, {64'h0f0f_0f0f_0f0f_0f0f, 64'h1000_0000_0000_0001});
    feature_access(1, 8'd17, '0);
    feature_access(0, 8'd17, '0);
    check("feature zero after clear", feature_rdata, '0);
    position_access(1, 8'd200, 64'h8000_1234_8000_4321);
    position_access(1, 8'd200, 64'h0000_0001_0000_0002);
    position_access(0, 8'd200, '0);
    check("position overwrite", {64'h0, position_rdata}, {64'h0, 64'h0000_0001_0000_0002});

    // Read-modify-write bank, with the same-edge read left unknown
    $display("bank register file");
    bank_access(1, 7'd5, 64'hffff_0000_ffff_0000, 0, '0);
    bank_access(1, 7'd5, 64'h0000_00ff_0000_00ff, 0, '0);
    bank_access(0, '0, '0, 1, 7'd5);
    check("bank overwrite", {64'h0, bank_rdata}, {64'h0, 64'h0000_00ff_0000_00ff});
    bank_access(1, 7'd5, '0, 0, '0);
    bank_access(0, '0, '0, 1, 7'd5);
    check("bank zero after clear", {64'h0, bank_rdata}, '0);
    bank_access(1, 7'd9, 64'h5555, 0, '0);
    bank_access(1, 7'd9, 64'h1111, 1, 7'd9);
    if (!$isunknown(bank_rdata)) begin
      errors++;
      $display("ERROR bank read of the word written on the same edge returned %h", bank_rdata);
    end else begin
      $display("bank same-edge read unknown: ok");
    end
    bank_access(1, 7'd10, 64'h2222, 1, 7'd9);
    check("bank read beside a write", {64'h0, bank_rdata}, {64'h0, 64'h1111});

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
