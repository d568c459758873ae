// Struma-BEV grid partition
module bev_grid #(
  parameter int NUM_BANKS = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out,
  input  logic [7:0]     upd_valid,
  input  logic [71:0]    upd_cell,
  input  logic [511:0]   upd_data,
  output logic [7:0]     upd_credit,
  input  logic           ctl_lanes_done,
  output logic           ctl_drain_done,
  output logic           ctl_conflict,
  output logic           drain_valid,
  output logic [7:0]     drain_beat,
  output logic [511:0]   drain_data,
  output logic           drain_last,
  input  logic           drain_accept
);

  localparam int MACROS = 16 / NUM_BANKS;
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int ROW_BITS = 9 - BANK_BITS;
  localparam int ENTRY_BITS = bev_pkg::CELL_BITS + bev_pkg::FEATURE_BITS;

  logic reset_n;

  logic         lanes_done;
  logic         accept;

  logic [7:0]             head_valid;
  logic [8*BANK_BITS-1:0] head_bank;
  logic [71:0]            head_cell;
  logic [511:0]           head_data;
  logic [7:0]             pop;
  logic                   conflict;

  logic [NUM_BANKS-1:0]          winner_valid;
  logic [NUM_BANKS*ROW_BITS-1:0] winner_row;
  logic [NUM_BANKS*2-1:0]        winner_slot;
  logic [NUM_BANKS*64-1:0]       winner_data;

  logic                           bank_clock_enable;
  logic [NUM_BANKS-1:0]           bank_busy;
  logic [NUM_BANKS*MACROS*64-1:0] bank_read_data;
  logic                           drain_mode;
  logic [NUM_BANKS*MACROS-1:0]    bank_read;
  logic [NUM_BANKS*7-1:0]         bank_read_address;
  logic [NUM_BANKS*MACROS-1:0]    bank_write;
  logic [NUM_BANKS*7-1:0]         bank_write_address;
  logic                           grid_empty;

  // Register the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the control inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lanes_done <= 1'b0;
      accept <= 1'b0;
    end else begin
      lanes_done <= ctl_lanes_done;
      accept <= drain_accept;
    end
  end

  // Queue each stream. The FIFO entries are the input registers of the
  // update ports.
  for (genvar t = 0; t < bev_pkg::STREAMS; t++) begin : u_stream
    bev_grid_fifo #(
      .DEPTH    (bev_pkg::UPD_FIFO_DEPTH),
      .WIDTH    (ENTRY_BITS),
      .TAG_BITS (BANK_BITS)
    ) u_fifo (
      .clk          (clk),
      .rst_n        (reset_n),
      .push         (upd_valid[t]),
      .push_data    ({upd_data[64*t +: 64], upd_cell[9*t +: 9]}),
      .pop          (pop[t]),
      .head_valid   (head_valid[t]),
      .head_tag     (head_bank[BANK_BITS*t +: BANK_BITS]),
      .head_data    ({head_data[64*t +: 64], head_cell[9*t +: 9]})
    );
  end

  // Route the heads to their banks
  bev_grid_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .clk        (clk),
    .rst_n      (reset_n),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_cell  (head_cell),
    .head_data  (head_data),
    .pop        (pop),
    .conflict   (conflict),
    .bank_valid (winner_valid),
    .bank_row   (winner_row),
    .bank_slot  (winner_slot),
    .bank_data  (winner_data)
  );

  // Return credits and flag conflicts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_credit <= '0;
      ctl_conflict <= 1'b0;
    end else begin
      upd_credit <= pop;
      ctl_conflict <= conflict;
    end
  end

  // Enable the bank datapath clock while an update is on a port, at a FIFO
  // head or in a crossbar register. Each of these is valid one cycle before
  // the edge at which the next stage loads, so the registered enable is in
  // time.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_clock_enable <= 1'b0;
    end else begin
      bank_clock_enable <= upd_valid != '0 || head_valid != '0 || winner_valid != '0;
    end
  end

  // Update the banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : u_bank
    bev_grid_bank #(
      .NUM_BANKS (NUM_BANKS)
    ) u_rmw (
      .clk                 (clk),
      .rst_n               (reset_n),
      .scan_en             (scan_en),
      .clock_enable        (bank_clock_enable),
      .in_valid            (winner_valid[b]),
      .in_row              (winner_row[ROW_BITS*b +: ROW_BITS]),
      .in_slot             (winner_slot[2*b +: 2]),
      .in_data             (winner_data[64*b +: 64]),
      .drain_mode          (drain_mode),
      .drain_read          (bank_read[MACROS*b +: MACROS]),
      .drain_read_address  (bank_read_address[7*b +: 7]),
      .drain_write         (bank_write[MACROS*b +: MACROS]),
      .drain_write_address (bank_write_address[7*b +: 7]),
      .busy                (bank_busy[b]),
      .read_data           (bank_read_data[64*MACROS*b +: 64*MACROS])
    );
  end

  // Drain once every update is written
  assign grid_empty = head_valid == '0 && bank_busy == '0;

  bev_grid_drain #(
    .NUM_BANKS (NUM_BANKS)
  ) u_drain (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .lanes_done         (lanes_done),
    .grid_empty         (grid_empty),
    .accept             (accept),
    .read_data          (bank_read_data),
    .drain_mode         (drain_mode),
    .bank_read          (bank_read),
    .bank_read_address  (bank_read_address),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .drain_valid        (drain_valid),
    .drain_beat         (drain_beat),
    .drain_data         (drain_data),
    .drain_last         (drain_last),
    .drain_done         (ctl_drain_done)
  );

  assign scan_out = '0;

endmodule
