// Behavioral model of the grid bank register file
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  // Write the masked bits over the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read a word. A read of the word written on the same edge is unknown, so a
  // missing forward in the bank shows as a wrong maximum.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
