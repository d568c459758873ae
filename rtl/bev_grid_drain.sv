// Grid drain and clear
module bev_grid_drain #(
  parameter  int NUM_BANKS = 8,
  localparam int MACROS = 16 / NUM_BANKS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           lanes_done,
  input  logic                           grid_empty,
  input  logic                           accept,
  input  logic [NUM_BANKS*MACROS*64-1:0] read_data,
  output logic                           drain_mode,
  output logic [NUM_BANKS*MACROS-1:0]    bank_read,
  output logic [NUM_BANKS*7-1:0]         bank_read_address,
  output logic [NUM_BANKS*MACROS-1:0]    bank_write,
  output logic [NUM_BANKS*7-1:0]         bank_write_address,
  output logic                           drain_valid,
  output logic [7:0]                     drain_beat,
  output logic [511:0]                   drain_data,
  output logic                           drain_last,
  output logic                           drain_done
);

  localparam int SLOTS_PER_MACRO = 4 / MACROS;
  localparam int PAIR_BITS = $clog2(NUM_BANKS / 2);
  localparam int LOOP_CYCLES = 3;

  logic       clearing;
  logic [6:0] clear_address;
  logic       pending;
  logic       draining;
  logic       start;

  logic [8:0] issue_beat;
  logic       issue_valid;
  logic       phase1_valid;
  logic [7:0] phase1_beat;
  logic       phase2_valid;
  logic [7:0] phase2_beat;

  logic       sent_valid [LOOP_CYCLES];
  logic [7:0] sent_beat [LOOP_CYCLES];
  logic [8:0] accepted_beats;
  logic       rewind;

  logic       clear0_valid;
  logic [7:0] clear0_beat;
  logic       clear1_valid;
  logic [7:0] clear1_beat;

  logic         data_clk;
  logic [255:0] hold_data;
  logic [255:0] phase0_data;
  logic [511:0] beat_data;

  // Locate the words of a beat. Its two cells sit in one bank pair at one
  // row, and phase p holds slots p and p + 2.
  function automatic logic [6:0] word_address(logic [7:0] beat, logic phase);
    logic [6:0] row;
    row = 7'(beat >> PAIR_BITS);
    if (SLOTS_PER_MACRO == 2) begin
      return {row[5:0], phase};
    end
    return row;
  endfunction

  function automatic logic [MACROS-1:0] phase_macros(logic phase);
    logic [MACROS-1:0] macros;
    macros = '0;
    macros[int'(phase) / SLOTS_PER_MACRO] = 1'b1;
    macros[(int'(phase) + 2) / SLOTS_PER_MACRO] = 1'b1;
    return macros;
  endfunction

  function automatic logic [63:0] slot_word(int bank, int slot);
    return read_data[64 * (bank * MACROS + slot / SLOTS_PER_MACRO) +: 64];
  endfunction

  function automatic logic pair_match(logic [7:0] beat, int bank);
    return int'(beat) % (NUM_BANKS / 2) == bank / 2;
  endfunction

  // Clear every word after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // Start once the lanes are done and the banks are empty
  assign start = pending && grid_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      draining <= 1'b0;
    end else begin
      if (lanes_done) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        draining <= 1'b1;
      end else if (clear1_valid && clear1_beat == 8'd255) begin
        draining <= 1'b0;
      end
    end
  end

  assign drain_mode = draining || clearing;

  // Send a beat again when its accept is missing after the fixed loop. Only
  // the oldest beat not yet accepted can rewind, because the top discards the
  // beats that follow it.
  assign rewind = sent_valid[LOOP_CYCLES-1] && !accept && !accepted_beats[8] &&
                  sent_beat[LOOP_CYCLES-1] == accepted_beats[7:0];

  // Issue beats and read their first slot pair
  assign issue_valid = draining && !issue_beat[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_beat <= '0;
      phase1_valid <= 1'b0;
      phase2_valid <= 1'b0;
      drain_valid <= 1'b0;
      drain_beat <= '0;
      drain_last <= 1'b0;
    end else begin
      if (start) begin
        issue_beat <= '0;
      end else if (rewind) begin
        issue_beat <= accepted_beats;
      end else if (issue_valid) begin
        issue_beat <= issue_beat + 1'b1;
      end
      phase1_valid <= issue_valid && !rewind;
      phase2_valid <= phase1_valid && !rewind;
      drain_valid <= phase2_valid && !rewind;
      drain_beat <= phase2_beat;
      drain_last <= phase2_beat == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    phase1_beat <= issue_beat[7:0];
    phase2_beat <= phase1_beat;
  end

  // Follow each sent beat to its accept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LOOP_CYCLES; i++) begin
        sent_valid[i] <= 1'b0;
      end
      accepted_beats <= '0;
    end else begin
      sent_valid[0] <= drain_valid;
      for (int i = 1; i < LOOP_CYCLES; i++) begin
        sent_valid[i] <= sent_valid[i-1];
      end
      if (start) begin
        accepted_beats <= '0;
      end else if (accept) begin
        accepted_beats <= accepted_beats + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_beat[0] <= drain_beat;
    for (int i = 1; i < LOOP_CYCLES; i++) begin
      sent_beat[i] <= sent_beat[i-1];
    end
  end

  // Clear an accepted beat over two cycles. The write port is free because
  // the next scatter waits for the done pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear0_valid <= 1'b0;
      clear1_valid <= 1'b0;
      clear1_beat <= '0;
      drain_done <= 1'b0;
    end else begin
      clear0_valid <= accept;
      clear1_valid <= clear0_valid;
      clear1_beat <= clear0_beat;
      drain_done <= (clearing && clear_address == 7'd127) || (clear1_valid && clear1_beat == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    clear0_beat <= accepted_beats[7:0];
  end

  // Drive the bank ports
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_read[MACROS*b +: MACROS] = '0;
      bank_read_address[7*b +: 7] = word_address(issue_beat[7:0], 1'b0);
      if (issue_valid && pair_match(issue_beat[7:0], b)) begin
        bank_read[MACROS*b +: MACROS] = phase_macros(1'b0);
      end
      if (phase1_valid && pair_match(phase1_beat, b)) begin
        bank_read[MACROS*b +: MACROS] = phase_macros(1'b1);
        bank_read_address[7*b +: 7] = word_address(phase1_beat, 1'b1);
      end

      bank_write[MACROS*b +: MACROS] = '0;
      bank_write_address[7*b +: 7] = word_address(clear0_beat, 1'b0);
      if (clearing) begin
        bank_write[MACROS*b +: MACROS] = '1;
        bank_write_address[7*b +: 7] = clear_address;
      end
      if (clear0_valid && pair_match(clear0_beat, b)) begin
        bank_write[MACROS*b +: MACROS] = phase_macros(1'b0);
      end
      if (clear1_valid && pair_match(clear1_beat, b)) begin
        bank_write[MACROS*b +: MACROS] = phase_macros(1'b1);
        bank_write_address[7*b +: 7] = word_address(clear1_beat, 1'b1);
      end
    end
  end

  // Gate the beat data registers outside the drain
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (draining),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Collect slots 0 and 2, then add slots 1 and 3
  always_comb begin
    phase0_data = '0;
    beat_data = '0;
    for (int p = 0; p < NUM_BANKS / 2; p++) begin
      for (int half = 0; half < 2; half++) begin
        if (int'(phase1_beat[PAIR_BITS-1:0]) == p) begin
          phase0_data[128*half +: 64] = slot_word(2*p + half, 0);
          phase0_data[128*half + 64 +: 64] = slot_word(2*p + half, 2);
        end
        if (int'(phase2_beat[PAIR_BITS-1:0]) == p) begin
          beat_data[256*half + 64 +: 64] = slot_word(2*p + half, 1);
          beat_data[256*half + 192 +: 64] = slot_word(2*p + half, 3);
        end
      end
    end
    for (int half = 0; half < 2; half++) begin
      beat_data[256*half +: 64] = hold_data[128*half +: 64];
      beat_data[256*half + 128 +: 64] = hold_data[128*half + 64 +: 64];
    end
  end

  always_ff @(posedge data_clk) begin
    hold_data <= phase0_data;
    drain_data <= beat_data;
  end

endmodule
