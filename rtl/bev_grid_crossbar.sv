// Update crossbar to the banks
module bev_grid_crossbar #(
  parameter  int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS = 9 - BANK_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [7:0]               head_valid,
  input  logic [8*BANK_BITS-1:0]   head_bank,
  input  logic [8*9-1:0]           head_cell,
  input  logic [8*64-1:0]          head_data,
  output logic [7:0]               pop,
  output logic                     conflict,
  output logic [NUM_BANKS-1:0]     bank_valid,
  output logic [NUM_BANKS*ROW_BITS-1:0] bank_row,
  output logic [NUM_BANKS*2-1:0]   bank_slot,
  output logic [NUM_BANKS*64-1:0]  bank_data
);

  logic [7:0] request [NUM_BANKS];
  logic [7:0] grant [NUM_BANKS];
  logic [NUM_BANKS-1:0] grant_of_stream [8];

  // Decode each head's bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int t = 0; t < 8; t++) begin
        request[b][t] = head_valid[t] && head_bank[BANK_BITS*t +: BANK_BITS] == BANK_BITS'(b);
      end
    end
  end

  // Arbitrate each bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : u_arbiter
    bev_grid_arbiter #(
      .REQUESTS (8)
    ) u_round_robin (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .grant   (grant[b])
    );
  end

  // Pop every winner
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_of_stream[t][b] = grant[b][t];
      end
      pop[t] = grant_of_stream[t] != '0;
    end
  end

  // A valid head that is not popped lost its bank to another stream
  assign conflict = (head_valid & ~pop) != '0;

  // Select each winner's update
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_valid[b] = grant[b] != '0;
      bank_row[ROW_BITS*b +: ROW_BITS] = '0;
      bank_slot[2*b +: 2] = '0;
      bank_data[64*b +: 64] = '0;
      for (int t = 0; t < 8; t++) begin
        bank_row[ROW_BITS*b +: ROW_BITS] |= {ROW_BITS{grant[b][t]}} & head_cell[9*t + BANK_BITS +: ROW_BITS];
        bank_slot[2*b +: 2] |= {2{grant[b][t]}} & 2'(t / 2);
        bank_data[64*b +: 64] |= {64{grant[b][t]}} & head_data[64*t +: 64];
      end
    end
  end

endmodule
