// Lane update stream output
module bev_lane_output #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [8:0]  push_cell,
  input  logic [63:0] push_features,
  input  logic        upd_credit,
  output logic        pop,
  output logic        upd_valid,
  output logic [8:0]  upd_cell,
  output logic [63:0] upd_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(bev_pkg::UPD_FIFO_DEPTH + 1);

  logic [8:0]              cells [DEPTH];
  logic [63:0]             features [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    credit_returned;
  logic [CREDIT_BITS-1:0]  credits;

  // Queue the kept pillars
  always_ff @(posedge clk) begin
    if (push) begin
      cells[write_pointer] <= push_cell;
      features[write_pointer] <= push_features;
    end
  end

  assign pop = (count != '0) & (credits != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Count the grid credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_returned <= 1'b0;
      credits <= CREDIT_BITS'(bev_pkg::UPD_FIFO_DEPTH);
    end else begin
      credit_returned <= upd_credit;
      credits <= credits + CREDIT_BITS'(credit_returned) - CREDIT_BITS'(pop);
    end
  end

  // Drive the port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_valid <= 1'b0;
      upd_cell <= '0;
      upd_data <= '0;
    end else begin
      upd_valid <= pop;
      if (pop) begin
        upd_cell <= cells[read_pointer];
        upd_data <= features[read_pointer];
      end
    end
  end

endmodule
