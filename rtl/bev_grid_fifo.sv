// Grid update input FIFO
module bev_grid_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 73,
  parameter int TAG_BITS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic                head_valid,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [WIDTH-1:0]    head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      read_pointer;
  logic [DEPTH-1:0]      next_read_pointer;
  logic                  pushed;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] occupancy;
  logic                  full;
  logic                  last_leaves;
  logic [TAG_BITS-1:0]   tag_after_head;

  // Write the port into the free entry under the write pointer on every cycle,
  // valid or not, so that the entries are the input register of the port and
  // push stays off their enables. The pointer moves on push.
  assign occupancy = count + COUNT_BITS'(pushed);
  assign full = occupancy == COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_pointer[i] && !full) begin
        entry[i] <= push_data;
      end
    end
  end

  // Count the entry of the last push one cycle late, so that the port feeds
  // no adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      pushed <= 1'b0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      read_pointer <= next_read_pointer;
      pushed <= push;
      count <= occupancy - COUNT_BITS'(pop);
    end
  end

  assign next_read_pointer = pop ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;

  // Read the head under the one-hot pointer
  always_comb begin
    head_data = '0;
    tag_after_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data |= {WIDTH{read_pointer[i]}} & entry[i];
      tag_after_head |= {TAG_BITS{read_pointer[(i + DEPTH - 1) % DEPTH]}} & entry[i][TAG_BITS-1:0];
    end
  end

  // Keep the head's valid and tag bits in registers of their own, so that the
  // arbitration loop starts at flops. Both candidates for the next tag are
  // ready before pop arrives.
  assign last_leaves = occupancy == COUNT_BITS'(0) || (occupancy == COUNT_BITS'(1) && pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push || !last_leaves;
    end
  end

  always_ff @(posedge clk) begin
    if (last_leaves) begin
      head_tag <= push_data[TAG_BITS-1:0];
    end else if (pop) begin
      head_tag <= tag_after_head;
    end
  end

endmodule
