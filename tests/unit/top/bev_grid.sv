// Grid stand-in for the top unit test
module bev_grid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [7:0]   upd_valid,
  input  logic [71:0]  upd_cell,
  input  logic [511:0] upd_data,
  output logic [7:0]   upd_credit,
  input  logic         ctl_lanes_done,
  output logic         ctl_drain_done,
  output logic         ctl_conflict,
  output logic         drain_valid,
  output logic [7:0]   drain_beat,
  output logic [511:0] drain_data,
  output logic         drain_last,
  input  logic         drain_accept
);

  logic         reset_q;
  logic [7:0]   upd_valid_q;
  logic [71:0]  upd_cell_q;
  logic [511:0] upd_data_q;
  logic         lanes_done_q;
  logic         accept_q;

  // Logged by the testbench
  int           updates [8];
  int           tiles_started;
  int           resends;

  int           clear_left;
  int           wait_left;
  int           conflict_left;
  logic         sending;
  int           next_beat;
  logic [3:0]   sent_valid;
  logic [7:0]   sent_beat [4];
  int           tile_index;

  assign scan_out = ~scan_in;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // Register the inputs
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      upd_valid_q <= 8'd0;
      lanes_done_q <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      lanes_done_q <= ctl_lanes_done;
      accept_q <= drain_accept;
    end
    upd_cell_q <= upd_cell;
    upd_data_q <= upd_data;
  end

  // Check each stream's wiring and return its credit
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      upd_credit <= 8'd0;
      for (int stream = 0; stream < 8; stream++) begin
        updates[stream] <= 0;
      end
    end else begin
      upd_credit <= upd_valid_q;
      if (upd_valid_q != 8'd0 && (clear_left > 0 || sending || wait_left >= 0)) begin
        if (top_unit_pkg::stand_ins_armed) $error("grid: update while clearing or draining");
      end
      for (int stream = 0; stream < 8; stream++) begin
        if (upd_valid_q[stream]) begin
          updates[stream] <= updates[stream] + 1;
          if (upd_cell_q[9*stream +: 9] != 9'(stream) || upd_data_q[64*stream +: 64] != 64'(stream)) begin
            if (top_unit_pkg::stand_ins_armed) $error("grid: stream %0d carries cell %0d data %0d", stream, upd_cell_q[9*stream +: 9], upd_data_q[64*stream +: 64]);
          end
        end
      end
    end
  end

  // Clear after reset, then drain each tile with resends as the fixed loop asks
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      clear_left <= 128;
      wait_left <= -1;
      conflict_left <= 0;
      sending <= 1'b0;
      next_beat <= 0;
      sent_valid <= 4'd0;
      tile_index <= 0;
      tiles_started <= 0;
      resends <= 0;
      ctl_drain_done <= 1'b0;
      ctl_conflict <= 1'b0;
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
    end else begin
      ctl_drain_done <= 1'b0;
      ctl_conflict <= conflict_left > 0;
      if (conflict_left > 0) begin
        conflict_left <= conflict_left - 1;
      end
      if (clear_left > 0) begin
        clear_left <= clear_left - 1;
        if (clear_left == 1) begin
          ctl_drain_done <= 1'b1;
        end
      end
      if (lanes_done_q) begin
        if (clear_left > 0 || sending || wait_left >= 0) begin
          if (top_unit_pkg::stand_ins_armed) $error("grid: ctl_lanes_done while busy");
        end
        wait_left <= 5;
        conflict_left <= 3;
        tiles_started <= tiles_started + 1;
      end else if (wait_left > 0) begin
        wait_left <= wait_left - 1;
      end else if (wait_left == 0) begin
        wait_left <= -1;
        sending <= 1'b1;
        next_beat <= 0;
      end

      // Judge the beat sent four edges ago
      sent_valid <= {sent_valid[2:0], 1'b0};
      for (int index = 1; index < 4; index++) begin
        sent_beat[index] <= sent_beat[index - 1];
      end
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      if (accept_q && !sent_valid[3]) begin
        if (top_unit_pkg::stand_ins_armed) $error("grid: accept with no beat in flight");
      end
      if (sending) begin
        if (sent_valid[3] && accept_q && sent_beat[3] == 8'd255) begin
          sending <= 1'b0;
          ctl_drain_done <= 1'b1;
          tile_index <= tile_index + 1;
          sent_valid <= 4'd0;
        end else if (sent_valid[3] && !accept_q) begin
          resends <= resends + 1;
          next_beat <= sent_beat[3];
          sent_valid <= 4'd0;
        end else if (next_beat < 256 && $urandom_range(0, 7) != 0) begin
          drain_valid <= 1'b1;
          drain_beat <= 8'(next_beat);
          drain_last <= next_beat == 255;
          for (int word = 0; word < 16; word++) begin
            drain_data[32*word +: 32] <= {8'(tile_index), 8'(word), 8'(next_beat), 8'hA5};
          end
          sent_valid[0] <= 1'b1;
          sent_beat[0] <= 8'(next_beat);
          next_beat <= next_beat + 1;
        end
      end
    end
  end

endmodule
