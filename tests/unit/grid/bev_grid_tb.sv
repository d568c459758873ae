// Grid partition unit test
`timescale 1ns/1ps
module bev_grid_tb;

  parameter int NUM_BANKS = 8;

  localparam int CREDITS = 8;
  localparam int CLEAR_LIMIT = 140;
  localparam int DRAIN_LIMIT = 264;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [7:0]   upd_valid = '0;
  logic [71:0]  upd_cell = '0;
  logic [511:0] upd_data = '0;
  logic [7:0]   upd_credit;
  logic         ctl_lanes_done = 1'b0;
  logic         ctl_drain_done;
  logic         ctl_conflict;
  logic         drain_valid;
  logic [7:0]   drain_beat;
  logic [511:0] drain_data;
  logic         drain_last;
  logic         drain_accept = 1'b0;

  bev_grid #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (.*);

  always #0.5 clk = ~clk;

  // Reference grid and pending updates
  logic [63:0] expected [512][4];
  int          queue_cell [8][$];
  logic [63:0] queue_data [8][$];
  int          queue_gap [8][$];
  int          credits [8];

  // Observed events
  int  errors = 0;
  int  cycle = 0;
  int  sent = 0;
  int  credit_count = 0;
  int  conflict_cycles = 0;
  int  tile_conflicts = 0;
  int  tile_updates = 0;
  int  done_count = 0;
  int  done_cycle = 0;
  bit  sending = 1'b0;

  // Top side of the drain loop
  bit          draining = 1'b0;
  int          accept_percent = 100;
  bit          top_valid = 1'b0;
  logic [7:0]  top_beat;
  logic [511:0] top_data;
  logic        top_last;
  int          next_beat = 0;
  int          last_beat_sent = -1;
  int          first_beat_cycle = 0;
  int          last_beat_cycle = 0;

  // Macro reads of the tile, counted apart in the drain
  localparam int MACROS = 16 / NUM_BANKS;
  localparam int DRAIN_READS = 128;

  int macro_updates [NUM_BANKS][MACROS];
  int update_reads [NUM_BANKS][MACROS];
  int drain_reads [NUM_BANKS][MACROS];

  function automatic logic [63:0] channel_max(logic [63:0] a, logic [63:0] b);
    logic [63:0] result;
    for (int k = 0; k < 8; k++) begin
      result[8*k +: 8] = (a[8*k +: 8] > b[8*k +: 8]) ? a[8*k +: 8] : b[8*k +: 8];
    end
    return result;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  task automatic clear_expected();
    for (int c = 0; c < 512; c++) begin
      for (int s = 0; s < 4; s++) begin
        expected[c][s] = '0;
      end
    end
  endtask

  task automatic queue_update(int stream, int target, logic [63:0] data, int gap);
    queue_cell[stream].push_back(target);
    queue_data[stream].push_back(data);
    queue_gap[stream].push_back(gap);
  endtask

  // Count cycles and grid outputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (ctl_conflict) begin
        conflict_cycles <= conflict_cycles + 1;
      end
      if (ctl_drain_done) begin
        done_count <= done_count + 1;
        done_cycle <= cycle;
      end
      if (drain_valid && !draining) begin
        fail("drain beat outside a drain");
      end
    end
  end

  // Count the read enables of every macro
  // An unknown enable counts as a read, because the macro may take it as one.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      always @(posedge clk) begin
        if (dut.reset_n === 1'b1 && dut.u_bank[b].u_rmw.u_macro[m].read_enable !== 1'b0) begin
          if (dut.drain_mode) begin
            drain_reads[b][m]++;
          end else begin
            update_reads[b][m]++;
          end
        end
      end
    end
  end

  task automatic clear_reads();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int m = 0; m < MACROS; m++) begin
        macro_updates[b][m] = 0;
        update_reads[b][m] = 0;
        drain_reads[b][m] = 0;
      end
    end
  endtask

  // Expect one read for each update, and one for each of the macro's 128
  // words in a drain. A rewind reads some words again, so the drain count is
  // only checked where every beat is accepted at once.
  task automatic check_reads(string name, bit whole_drain);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (update_reads[b][m] != macro_updates[b][m]) begin
          fail($sformatf("%s: bank %0d macro %0d read %0d times for %0d updates", name, b, m,
                         update_reads[b][m], macro_updates[b][m]));
        end
        if (whole_drain && drain_reads[b][m] != DRAIN_READS) begin
          fail($sformatf("%s: bank %0d macro %0d read %0d times in the drain, expected %0d", name, b, m,
                         drain_reads[b][m], DRAIN_READS));
        end
      end
    end
    clear_reads();
  endtask

  // Send queued updates like a lane, one per credit
  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (upd_credit[t] && rst_n) begin
        credits[t]++;
        credit_count++;
        if (credits[t] > CREDITS) begin
          fail($sformatf("stream %0d got more than %0d credits", t, CREDITS));
        end
      end
    end
    upd_valid <= '0;
    for (int t = 0; t < 8; t++) begin
      if (sending && queue_cell[t].size() != 0) begin
        if (queue_gap[t][0] > 0) begin
          queue_gap[t][0]--;
        end else if (credits[t] > 0) begin
          upd_valid[t] <= 1'b1;
          upd_cell[9*t +: 9] <= 9'(queue_cell[t][0]);
          upd_data[64*t +: 64] <= queue_data[t][0];
          expected[queue_cell[t][0]][t/2] = channel_max(expected[queue_cell[t][0]][t/2], queue_data[t][0]);
          macro_updates[queue_cell[t][0] % NUM_BANKS][(t / 2) * MACROS / 4]++;
          credits[t]--;
          sent++;
          void'(queue_cell[t].pop_front());
          void'(queue_data[t].pop_front());
          void'(queue_gap[t].pop_front());
        end
      end
    end
  end

  // Accept drain beats as the top does: register the beat, accept the next
  // expected one when there is room, and register the accept.
  always @(posedge clk) begin
    logic [255:0] cell_word;
    top_valid <= drain_valid;
    top_beat <= drain_beat;
    top_data <= drain_data;
    top_last <= drain_last;
    drain_accept <= 1'b0;

    // Check that each beat follows the last one or repeats the oldest beat not accepted
    if (top_valid && draining) begin
      if (int'(top_beat) != last_beat_sent + 1 && int'(top_beat) != next_beat) begin
        fail($sformatf("beat %0d sent after beat %0d while beat %0d waits for its accept", top_beat,
                       last_beat_sent, next_beat));
      end
      last_beat_sent = int'(top_beat);
    end

    if (top_valid && draining && int'(top_beat) == next_beat && $urandom_range(99) < accept_percent) begin
      drain_accept <= 1'b1;
      for (int h = 0; h < 2; h++) begin
        cell_word = {expected[2*next_beat + h][3], expected[2*next_beat + h][2],
                     expected[2*next_beat + h][1], expected[2*next_beat + h][0]};
        if (top_data[256*h +: 256] !== cell_word) begin
          fail($sformatf("beat %0d cell %0d: got %h, expected %h", next_beat, 2*next_beat + h,
                         top_data[256*h +: 256], cell_word));
        end
      end
      if (top_last !== (next_beat == 255)) begin
        fail($sformatf("beat %0d: drain_last is %b", next_beat, top_last));
      end
      if (next_beat == 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      next_beat++;
    end
  end

  // Send every queued update, then tell the grid that the lanes are done
  task automatic scatter(int cycle_limit = 0);
    int remaining;
    int start_cycle;
    start_cycle = cycle;
    sending = 1'b1;
    do begin
      @(posedge clk);
      remaining = 0;
      for (int t = 0; t < 8; t++) begin
        remaining += queue_cell[t].size();
      end
    end while (remaining != 0);
    if (cycle_limit > 0 && cycle - start_cycle > cycle_limit) begin
      fail($sformatf("sending took %0d cycles, more than %0d", cycle - start_cycle, cycle_limit));
    end
    @(posedge clk);
    sending = 1'b0;
    repeat (2) @(posedge clk);
    ctl_lanes_done <= 1'b1;
    @(posedge clk);
    ctl_lanes_done <= 1'b0;
  endtask

  // Take the whole drain and wait for its done pulse
  task automatic drain(string name, int percent, int cycle_limit);
    int start_done;
    int start_cycle;
    start_done = done_count;
    start_cycle = cycle;
    accept_percent = percent;
    next_beat = 0;
    last_beat_sent = -1;
    draining = 1'b1;
    while (done_count == start_done && cycle - start_cycle < 4000) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    draining = 1'b0;
    if (next_beat != 256) begin
      fail($sformatf("%s: %0d beats accepted before the drain ended", name, next_beat));
    end
    if (done_count != start_done + 1) begin
      fail($sformatf("%s: %0d done pulses", name, done_count - start_done));
    end
    if (done_cycle <= last_beat_cycle) begin
      fail($sformatf("%s: done at cycle %0d before the last accept at %0d", name, done_cycle, last_beat_cycle));
    end
    if (cycle_limit > 0 && last_beat_cycle - first_beat_cycle + 1 > cycle_limit) begin
      fail($sformatf("%s: 256 beats took %0d cycles", name, last_beat_cycle - first_beat_cycle + 1));
    end
    $display("%s: %0d updates, %0d conflict cycles, 256 beats in %0d cycles", name, sent - tile_updates,
             conflict_cycles - tile_conflicts, last_beat_cycle - first_beat_cycle + 1);
    check_reads(name, percent == 100);
    tile_updates = sent;
    tile_conflicts = conflict_cycles;
    for (int t = 0; t < 8; t++) begin
      if (credits[t] != CREDITS) begin
        fail($sformatf("%s: stream %0d holds %0d credits", name, t, credits[t]));
      end
    end
    clear_expected();
  endtask

  // Apply reset and wait for the clear that follows it
  task automatic reset_grid();
    int start_done;
    int release_cycle;
    rst_n <= 1'b0;
    sending = 1'b0;
    repeat (8) @(posedge clk);
    draining = 1'b0;
    for (int t = 0; t < 8; t++) begin
      credits[t] = CREDITS;
      queue_cell[t].delete();
      queue_data[t].delete();
      queue_gap[t].delete();
    end
    clear_expected();
    clear_reads();
    start_done = done_count;
    rst_n <= 1'b1;
    release_cycle = cycle;
    while (done_count == start_done && cycle - release_cycle < 1000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (done_count != start_done + 1) begin
      fail($sformatf("clear after reset: %0d done pulses", done_count - start_done));
    end else if (done_cycle - release_cycle > CLEAR_LIMIT) begin
      fail($sformatf("clear after reset took %0d cycles", done_cycle - release_cycle));
    end
    $display("reset: clear done %0d cycles after release", done_cycle - release_cycle);
    tile_updates = sent;
    tile_conflicts = conflict_cycles;
  endtask

  // Return the first cell of a bank at or after a start cell
  function automatic int cell_in_bank(int bank, int start);
    return start - start % NUM_BANKS + bank;
  endfunction

  // Check the pipeline depth of one update. The loop sees values from before
  // each edge. The port and the write enable therefore show at the edges at
  // which the FIFO and the macro take them, and the credit register one edge
  // after it pulses.
  task automatic single_update_latency();
    int send_cycle;
    int credit_cycle;
    int write_cycle;
    int target;
    send_cycle = -1;
    credit_cycle = -1;
    write_cycle = -1;
    target = cell_in_bank(3, 40);
    queue_update(0, target, 64'h0102030405060708, 0);
    sending = 1'b1;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      if (upd_valid[0] && send_cycle < 0) begin
        send_cycle = cycle;
      end
      if (upd_credit[0] && credit_cycle < 0) begin
        credit_cycle = cycle;
      end
      if (dut.u_bank[3].u_rmw.u_macro[0].write_enable && write_cycle < 0) begin
        write_cycle = cycle;
      end
    end
    sending = 1'b0;
    $display("latency: credit pulse %0d and write %0d edges after the FIFO takes the update",
             credit_cycle - send_cycle - 1, write_cycle - send_cycle);
    if (credit_cycle - send_cycle - 1 != 1) begin
      fail($sformatf("credit pulsed %0d edges after the FIFO took the update", credit_cycle - send_cycle - 1));
    end
    if (write_cycle - send_cycle != 3) begin
      fail($sformatf("bank wrote %0d edges after the FIFO took the update", write_cycle - send_cycle));
    end
  endtask

  // Hit one word on consecutive cycles, on every other cycle, and across slots
  task automatic directed_hits();
    int target;
    // Three hits on one word on consecutive cycles, each raising other bytes
    target = cell_in_bank(1, 64);
    queue_update(0, target, 64'h10_01_01_01_01_01_01_30, 0);
    queue_update(0, target, 64'h01_20_01_01_01_01_40_01, 0);
    queue_update(0, target, 64'h01_01_30_01_01_50_01_02, 0);
    // Three hits on every other cycle
    target = cell_in_bank(2, 96);
    queue_update(2, target, 64'h0a_00_00_00_00_00_00_0b, 1);
    queue_update(2, target, 64'h00_0c_00_00_00_00_0d_00, 1);
    queue_update(2, target, 64'h00_00_0e_00_00_0f_00_00, 1);
    // Every slot of one cell in the same cycles
    target = cell_in_bank(4, 128);
    for (int rep = 0; rep < 3; rep++) begin
      for (int slot = 0; slot < 4; slot++) begin
        queue_update(2 * slot + 1, target, {8{8'(16 * rep + slot + 1)}} ^ 64'(rep * 64'h0f00_0000_00f0), 0);
      end
    end
    // Both streams of one lane on one word, against each other
    target = cell_in_bank(5, 160);
    for (int rep = 0; rep < 3; rep++) begin
      queue_update(4, target, 64'(rep + 1) << (8 * rep), 0);
      queue_update(5, target, 64'(rep + 7) << (8 * (7 - rep)), 0);
    end
    // Two rows of one bank and slot back to back
    target = cell_in_bank(6, 200);
    for (int rep = 0; rep < 4; rep++) begin
      queue_update(6, target + NUM_BANKS * (rep % 2), {8{8'(rep + 3)}}, 0);
    end
    scatter();
  endtask

  // Let two streams contend for one bank and check that they take turns
  task automatic fairness();
    int granted [2];
    int target;
    granted[0] = 0;
    granted[1] = 0;
    target = cell_in_bank(7, 300);
    for (int rep = 0; rep < 6; rep++) begin
      queue_update(0, target, {8{8'(rep)}}, 0);
      queue_update(1, target + NUM_BANKS, {8{8'(rep + 9)}}, 0);
    end
    sending = 1'b1;
    for (int i = 0; i < 30; i++) begin
      @(posedge clk);
      granted[0] += int'(upd_credit[0]);
      granted[1] += int'(upd_credit[1]);
      if (granted[0] < 6 && granted[1] < 6 && (granted[0] - granted[1] > 1 || granted[1] - granted[0] > 1)) begin
        fail($sformatf("streams 0 and 1 got %0d and %0d turns at one bank", granted[0], granted[1]));
        break;
      end
    end
    if (granted[0] != 6 || granted[1] != 6) begin
      fail($sformatf("streams 0 and 1 got %0d and %0d turns of 6", granted[0], granted[1]));
    end
  endtask

  // Queue updates whose cells never meet in one bank in a cycle
  task automatic conflict_free_tile(int rounds);
    int streams;
    streams = NUM_BANKS < 8 ? NUM_BANKS : 8;
    for (int r = 0; r < rounds; r++) begin
      for (int t = 0; t < streams; t++) begin
        queue_update(t, (NUM_BANKS * (r * 7 + t * 3) + (t + r) % NUM_BANKS) % 512, {$urandom, $urandom}, 0);
      end
    end
  endtask

  // Queue random updates, crowded into a few rows to make conflicts and hits
  task automatic random_tile(int count, int span);
    int base;
    base = $urandom_range(511);
    for (int i = 0; i < count; i++) begin
      queue_update($urandom_range(7), (base + $urandom_range(span - 1)) % 512, {$urandom, $urandom},
                   $urandom_range(3) == 0 ? $urandom_range(2) : 0);
    end
  endtask

  // Time out a hung run
  initial begin
    #200us;
    $display("ERROR: time out");
    $display("FAIL");
    $fatal(1, "time out");
  end

  initial begin
    int start_conflicts;
    $display("grid unit test, %0d banks", NUM_BANKS);
    clear_expected();
    reset_grid();

    single_update_latency();
    scatter();
    drain("single update", 100, DRAIN_LIMIT);

    fairness();
    start_conflicts = conflict_cycles;
    directed_hits();
    drain("directed hits", 100, DRAIN_LIMIT);
    if (conflict_cycles == start_conflicts) begin
      fail("no conflict flagged for streams sharing a bank");
    end

    start_conflicts = conflict_cycles;
    conflict_free_tile(40);
    scatter(42);
    drain("conflict-free tile, random stalls", 80, 0);
    if (conflict_cycles != start_conflicts) begin
      fail($sformatf("%0d conflicts flagged in a conflict-free tile", conflict_cycles - start_conflicts));
    end

    random_tile(1500, 48);
    scatter();
    drain("random crowded tile, random stalls", 60, 0);

    random_tile(2000, 512);
    scatter();
    drain("random tile, rare stalls", 95, 0);

    scatter();
    drain("empty tile", 100, DRAIN_LIMIT);

    random_tile(600, 512);
    scatter();
    accept_percent = 70;
    next_beat = 0;
    last_beat_sent = -1;
    draining = 1'b1;
    repeat (150) @(posedge clk);
    $display("reset in the middle of a drain");
    reset_grid();
    random_tile(300, 64);
    scatter();
    drain("tile after reset", 70, 0);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "grid unit test failed");
    end
    $finish;
  end

endmodule
