// Lane scatter reader
module bev_lane_reader #(
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                ctl_start,
  input  logic [7:0]          ctl_groups,
  input  logic [15:0]         coef_cos,
  input  logic [15:0]         coef_sin,
  input  logic [17:0]         coef_tx,
  input  logic [17:0]         coef_ty,
  input  logic [1:0]          pop,
  input  logic [1:0]          drop,
  output logic                read,
  output logic [7:0]          read_address,
  output logic                result_valid,
  output logic                pipe_clock_enable,
  output logic signed [15:0]  cos,
  output logic signed [15:0]  sin,
  output logic signed [17:0]  tx,
  output logic signed [17:0]  ty,
  output logic                reads_done,
  output logic                done
);

  localparam int SLOT_BITS = $clog2(OUTPUT_DEPTH + 1);
  localparam logic [SLOT_BITS-1:0] FULL_SLOTS = SLOT_BITS'(OUTPUT_DEPTH);

  logic                      start;
  logic [7:0]                groups;
  logic [15:0]               cos_port;
  logic [15:0]               sin_port;
  logic [17:0]               tx_port;
  logic [17:0]               ty_port;
  logic                      reading;
  logic                      draining;
  logic [8:0]                word;
  logic [7:0]                word_groups;
  logic                      last_issued;
  logic [1:0][SLOT_BITS-1:0] slots;
  logic                      room;
  logic                      empty;
  logic [5:0]                in_flight;

  // Register the control and coefficient ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else begin
      start <= ctl_start;
    end
  end

  always_ff @(posedge clk) begin
    groups <= ctl_groups;
    cos_port <= coef_cos;
    sin_port <= coef_sin;
    tx_port <= coef_tx;
    ty_port <= coef_ty;
  end

  // Copy the coefficients for the tile
  always_ff @(posedge clk) begin
    if (start) begin
      cos <= cos_port;
      sin <= sin_port;
      tx <= tx_port;
      ty <= ty_port;
    end
  end

  // Issue one word a cycle while both output queues have room
  assign room = (slots[0] != '0) & (slots[1] != '0);
  assign last_issued = (word == {word_groups, 1'b0});
  assign read = reading & ~last_issued & room;
  assign read_address = word[7:0];

  // Step through the words of the tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      draining <= 1'b0;
      word <= '0;
      word_groups <= '0;
      reads_done <= 1'b0;
      done <= 1'b0;
    end else begin
      reads_done <= 1'b0;
      done <= 1'b0;
      if (start) begin
        reading <= 1'b1;
        word <= '0;
        word_groups <= groups;
      end else if (read) begin
        word <= word + 9'd1;
      end else if (reading && last_issued) begin
        reading <= 1'b0;
        draining <= 1'b1;
        reads_done <= 1'b1;
      end else if (draining && empty) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Reserve a queue slot for every read in flight
  // A slot returns when its update leaves for the port or its pillar is
  // dropped, so the pipes never need to stall.
  for (genvar stream = 0; stream < 2; stream++) begin : g_slots
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slots[stream] <= FULL_SLOTS;
      end else begin
        slots[stream] <= slots[stream] + SLOT_BITS'(pop[stream]) + SLOT_BITS'(drop[stream]) - SLOT_BITS'(read);
      end
    end
  end

  assign empty = (slots[0] == FULL_SLOTS) & (slots[1] == FULL_SLOTS);

  // Track reads through the buffer and the pipe stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[4:0], read};
    end
  end

  assign result_valid = in_flight[5];

  // Clock the pipes while any read is in flight
  // The enable is registered and so looks one cycle ahead: a read in its
  // fourth stage still opens the gate for the last pipe stage.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe_clock_enable <= 1'b0;
    end else begin
      pipe_clock_enable <= read | (|in_flight[3:0]);
    end
  end

endmodule
