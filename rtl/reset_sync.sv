// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Sample assertion as well as release, so that every register of the
  // domain enters and leaves reset on the same clock edge.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = stage2_n;

endmodule
