// Round-robin bank arbiter
module bev_grid_arbiter #(
  parameter int REQUESTS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [REQUESTS-1:0] request,
  output logic [REQUESTS-1:0] grant
);

  logic [REQUESTS-1:0] priority_mask;
  logic [REQUESTS-1:0] masked_request;

  // Grant the first request above the last winner, else the lowest one
  assign masked_request = request & priority_mask;
  assign grant = (masked_request != '0) ? (masked_request & (~masked_request + 1'b1))
                                        : (request & (~request + 1'b1));

  // Move priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (request != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
