// Grid bank read-modify-write
module bev_grid_bank #(
  parameter  int NUM_BANKS = 8,
  localparam int MACROS = 16 / NUM_BANKS,
  localparam int ROW_BITS = 9 - $clog2(NUM_BANKS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clock_enable,
  input  logic                 in_valid,
  input  logic [ROW_BITS-1:0]  in_row,
  input  logic [1:0]           in_slot,
  input  logic [63:0]          in_data,
  input  logic                 drain_mode,
  input  logic [MACROS-1:0]    drain_read,
  input  logic [6:0]           drain_read_address,
  input  logic [MACROS-1:0]    drain_write,
  input  logic [6:0]           drain_write_address,
  output logic                 busy,
  output logic [MACROS*64-1:0] read_data
);

  localparam int SLOTS_PER_MACRO = 4 / MACROS;
  localparam int SELECT_BITS = $clog2(MACROS);

  logic data_clk;

  logic                stage_valid;
  logic [ROW_BITS-1:0] stage_row;
  logic [1:0]          stage_slot;
  logic [63:0]         stage_data;

  logic                update_valid;
  logic [ROW_BITS-1:0] update_row;
  logic [1:0]          update_slot;
  logic [63:0]         update_data;
  logic                update_forward;

  logic [63:0] macro_word [MACROS];
  logic [63:0] last_max;
  logic [63:0] old_word;
  logic [63:0] max_word;

  // Map a word to its macro and address. At eight banks two slots share a
  // macro, at four banks each slot has one.
  function automatic logic [6:0] word_address(logic [ROW_BITS-1:0] row, logic slot_low);
    if (SLOTS_PER_MACRO == 2) begin
      return 7'({row, slot_low});
    end
    return 7'(row);
  endfunction

  function automatic logic [SELECT_BITS-1:0] macro_of(logic [1:0] slot);
    return SELECT_BITS'(slot >> (2 - SELECT_BITS));
  endfunction

  // Gate the update datapath
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Track the two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      update_valid <= stage_valid;
    end
  end

  // Register the winner, then the update being read. Valid bits stay on the
  // free clock so that reset always reaches them.
  always_ff @(posedge data_clk) begin
    stage_row <= in_row;
    stage_slot <= in_slot;
    stage_data <= in_data;
    update_row <= stage_row;
    update_slot <= stage_slot;
    update_data <= stage_data;
    update_forward <= stage_valid && update_valid && stage_row == update_row && stage_slot == update_slot;
    last_max <= max_word;
  end

  // A word read on the edge of its own previous write is unknown, so take the
  // maximum just written instead. One stage of forwarding covers every spacing
  // of hits, because a read one cycle later sees the written word.
  assign old_word = update_forward ? last_max : macro_word[macro_of(update_slot)];

  // Keep the channel-wise maximum
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      max_word[8*k +: 8] = (old_word[8*k +: 8] > update_data[8*k +: 8]) ? old_word[8*k +: 8] : update_data[8*k +: 8];
    end
  end

  // Connect the macros
  for (genvar m = 0; m < MACROS; m++) begin : u_macro
    logic       read_enable;
    logic [6:0] read_address;
    logic       write_enable;
    logic [6:0] write_address;

    assign read_enable = (stage_valid && macro_of(stage_slot) == SELECT_BITS'(m)) || drain_read[m];
    assign read_address = drain_mode ? drain_read_address : word_address(stage_row, stage_slot[0]);
    assign write_enable = (update_valid && macro_of(update_slot) == SELECT_BITS'(m)) || drain_write[m];
    assign write_address = drain_mode ? drain_write_address : word_address(update_row, update_slot[0]);

    regfile_128x64 u_regfile (
      .clk   (clk),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (max_word & {64{~drain_mode}}),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (macro_word[m])
    );

    assign read_data[64*m +: 64] = macro_word[m];
  end

  assign busy = stage_valid || update_valid;

endmodule
