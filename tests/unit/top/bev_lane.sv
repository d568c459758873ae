// Lane stand-in for the top unit test
module bev_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         load_valid,
  input  logic [127:0] load_data,
  input  logic         load_last,
  input  logic [15:0]  coef_cos,
  input  logic [15:0]  coef_sin,
  input  logic [17:0]  coef_tx,
  input  logic [17:0]  coef_ty,
  input  logic         ctl_start,
  input  logic [7:0]   ctl_groups,
  output logic         ctl_reads_done,
  output logic         ctl_done,
  output logic [1:0]   ctl_dropped,
  output logic [1:0]   upd_valid,
  output logic [17:0]  upd_cell,
  output logic [127:0] upd_data,
  input  logic [1:0]   upd_credit
);

  logic         reset_q;
  logic         load_valid_q;
  logic         load_last_q;
  logic [127:0] load_data_q;
  logic         start_q;
  logic [7:0]   groups_q;

  // Logged by the testbench
  logic [127:0] received [2048];
  int           received_count;
  int           tile_beats;
  int           tiles_loaded;
  logic [67:0]  coef_taken;
  logic [7:0]   groups_taken;
  int           starts;
  int           credits;

  int           scatter_left;
  int           done_delay;
  logic [1:0]   sweep;

  // Take the lane number from the scan inputs, and loop them back inverted
  assign sweep = scan_in[1:0];
  assign scan_out = ~scan_in;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // Register the inputs as the real lane does
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      load_valid_q <= 1'b0;
      load_last_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      load_last_q <= load_last;
      start_q <= ctl_start;
    end
    load_data_q <= load_data;
    groups_q <= ctl_groups;
  end

  // Log load slices and count the beats of each tile
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      received_count <= 0;
      tile_beats <= 0;
      tiles_loaded <= 0;
    end else if (load_valid_q) begin
      received[received_count % 2048] <= load_data_q;
      received_count <= received_count + 1;
      if (load_last_q) begin
        tile_beats <= received_count + 1;
        tiles_loaded <= tiles_loaded + 1;
      end
    end else if (load_last_q) begin
      if (top_unit_pkg::stand_ins_armed) $error("lane %0d: load_last without load_valid", sweep);
    end
  end

  // Scatter two cycles per group, one update pair and one drop per group
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      scatter_left <= -1;
      done_delay <= -1;
      ctl_reads_done <= 1'b0;
      ctl_done <= 1'b0;
      ctl_dropped <= 2'd0;
      upd_valid <= 2'd0;
      starts <= 0;
      credits <= 8;
    end else begin
      ctl_reads_done <= 1'b0;
      ctl_done <= 1'b0;
      ctl_dropped <= 2'd0;
      upd_valid <= 2'd0;
      credits <= credits + upd_credit[0] + upd_credit[1];
      if (credits > 8) begin
        if (top_unit_pkg::stand_ins_armed) $error("lane %0d: %0d credits", sweep, credits);
      end
      if (start_q) begin
        coef_taken <= {coef_ty, coef_tx, coef_sin, coef_cos};
        groups_taken <= groups_q;
        starts <= starts + 1;
        scatter_left <= 2 * groups_q + 3 + 8 * ((sweep + starts) % 4);
        if (scatter_left >= 0 || done_delay >= 0) begin
          if (top_unit_pkg::stand_ins_armed) $error("lane %0d: ctl_start during a scatter", sweep);
        end
      end else if (scatter_left > 0) begin
        scatter_left <= scatter_left - 1;
        if (scatter_left <= 2 * 32'(groups_taken) && scatter_left % 2 == 0 && credits >= 2) begin
          upd_valid <= 2'b11;
          credits <= credits - 2 + upd_credit[0] + upd_credit[1];
          ctl_dropped <= 2'd1;
        end
      end else if (scatter_left == 0) begin
        scatter_left <= -1;
        ctl_reads_done <= 1'b1;
        done_delay <= 6;
      end
      if (done_delay > 0) begin
        done_delay <= done_delay - 1;
      end else if (done_delay == 0) begin
        done_delay <= -1;
        ctl_done <= 1'b1;
      end
    end
  end

  assign upd_cell = {6'd0, sweep, 1'b1, 6'd0, sweep, 1'b0};
  assign upd_data = {61'd0, sweep, 1'b1, 61'd0, sweep, 1'b0};

endmodule
