// Lane partition unit test
`timescale 1ns/1ps
module bev_lane_tb;

  localparam int CREDITS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         load_valid = 1'b0;
  logic [127:0] load_data = '0;
  logic         load_last = 1'b0;
  logic [15:0]  coef_cos = '0;
  logic [15:0]  coef_sin = '0;
  logic [17:0]  coef_tx = '0;
  logic [17:0]  coef_ty = '0;
  logic         ctl_start = 1'b0;
  logic [7:0]   ctl_groups = '0;
  logic         ctl_reads_done;
  logic         ctl_done;
  logic [1:0]   ctl_dropped;
  logic [1:0]   upd_valid;
  logic [17:0]  upd_cell;
  logic [127:0] upd_data;
  logic [1:0]   upd_credit = '0;

  bev_lane dut (.*);

  always #0.5 clk = ~clk;

  // Tile contents and expected results
  logic [31:0] positions [512];
  logic [63:0] features [512];
  logic [72:0] expected [2][$];
  int          expected_drops;
  logic [8:0]  ignored_cell;

  // Observed events
  int  errors = 0;
  int  cycle = 0;
  int  updates [2];
  int  drops_seen = 0;
  int  reads_done_count = 0;
  int  done_count = 0;
  int  reads_done_cycle = 0;
  int  first_update_cycle = -1;
  int  outstanding [2];
  int  grid_queue [2];
  int  credit_percent = 100;
  bit  checking = 1'b0;

  // Compute the cell of one pillar
  function automatic bit reference(input logic [31:0] position, input logic [15:0] cos,
                                   input logic [15:0] sin, input logic [17:0] tx,
                                   input logic [17:0] ty, output logic [8:0] target_cell);
    longint x;
    longint y;
    longint u;
    longint v;
    longint column;
    longint row;
    x = longint'($signed(position[13:0]));
    y = longint'($signed(position[29:16]));
    u = longint'($signed(cos)) * x - longint'($signed(sin)) * y + longint'($signed(tx)) * 16384;
    v = longint'($signed(sin)) * x + longint'($signed(cos)) * y + longint'($signed(ty)) * 16384;
    column = u >>> 18;
    row = v >>> 18;
    target_cell = 9'(row * 32 + column);
    return position[31] && column >= 0 && column <= 31 && row >= 0 && row <= 15;
  endfunction

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // Watch the outputs and return credits
  always @(negedge clk) begin
    upd_credit <= '0;
    if (checking) begin
      if ($isunknown({upd_valid, upd_cell, upd_data, ctl_reads_done, ctl_done, ctl_dropped, scan_out})) begin
        fail("output unknown after reset");
      end
      drops_seen += int'(ctl_dropped);
      if (ctl_reads_done) begin
        reads_done_count++;
        reads_done_cycle = cycle;
      end
      if (ctl_done) begin
        done_count++;
        if (expected[0].size() != 0 || expected[1].size() != 0) begin
          fail("ctl_done before the last update");
        end
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (upd_valid[stream]) begin
          logic [72:0] got;
          got = {upd_cell[9*stream +: 9], upd_data[64*stream +: 64]};
          if (first_update_cycle < 0) begin
            first_update_cycle = cycle;
          end
          updates[stream]++;
          outstanding[stream]++;
          grid_queue[stream]++;
          if (outstanding[stream] > CREDITS) begin
            fail($sformatf("stream %0d sent without a credit", stream));
          end
          if (expected[stream].size() == 0) begin
            fail($sformatf("stream %0d unexpected update for cell %0d", stream, got[72:64]));
          end else begin
            logic [72:0] want;
            want = expected[stream].pop_front();
            if (got !== want) begin
              fail($sformatf("stream %0d cell %0d data %h, expected cell %0d data %h",
                             stream, got[72:64], got[63:0], want[72:64], want[63:0]));
            end
          end
        end
        if (grid_queue[stream] > 0 && ($urandom % 100) < credit_percent) begin
          grid_queue[stream]--;
          outstanding[stream]--;
          upd_credit[stream] <= 1'b1;
        end
      end
    end
  end

  // Follow the load window of the writer's clock gate
  // The gate closes one edge late, because its enable is registered from the
  // registered last slice, and opens one edge after ctl_reads_done.
  typedef enum {WINDOW_OPEN, WINDOW_LAST_EDGE, WINDOW_CLOSED} window_t;

  window_t window = WINDOW_OPEN;
  bit      writer_edge_expected = 1'b1;
  bit      window_checked = 1'b0;
  int      writer_edges = 0;
  int      writer_edges_before = 0;
  int      reset_edges = 0;
  int      closed_edges = 0;

  always @(posedge dut.writer_clk) begin
    writer_edges++;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges = 0;
    end else if (reset_edges < 3) begin
      reset_edges++;
    end
    window_checked = checking && rst_n && reset_edges >= 3;
    writer_edge_expected = window != WINDOW_CLOSED;
    if (window == WINDOW_CLOSED) begin
      closed_edges++;
    end
    if (!window_checked) begin
      window = WINDOW_OPEN;
    end else begin
      case (window)
        WINDOW_OPEN: if (load_valid && load_last) window = WINDOW_LAST_EDGE;
        WINDOW_LAST_EDGE: window = WINDOW_CLOSED;
        default: if (ctl_reads_done) window = WINDOW_OPEN;
      endcase
    end
  end

  always @(negedge clk) begin
    if (window_checked && (writer_edges != writer_edges_before) != writer_edge_expected) begin
      fail(writer_edge_expected ? "writer clock stopped in the load window" : "writer clock ran between the last slice and ctl_reads_done");
    end
    writer_edges_before = writer_edges;
  end

  // Count the sweep-buffer writes of each load
  // A feature-buffer write on a position slice lands on a word that is written
  // again before any scatter reads it, so only the count shows it.
  int position_writes = 0;
  int feature_writes = 0;
  int position_writes_due = 0;
  int feature_writes_due = 0;

  always @(negedge clk) begin
    if (checking) begin
      position_writes += int'(dut.position_write !== 1'b0);
      feature_writes += int'(dut.feature_write !== 1'b0);
    end
  end

  // Fill the tile with pillars around the tile
  task automatic make_tile(input int pillars, input bit wide, input bit in_tile = 1'b0);
    for (int i = 0; i < 512; i++) begin
      logic [13:0] x;
      logic [13:0] y;
      if (in_tile) begin
        x = 14'($urandom % 512);
        y = 14'($urandom % 256);
      end else if (wide) begin
        x = 14'($urandom);
        y = 14'($urandom);
      end else begin
        x = 14'($signed(int'($urandom % 600) - 300));
        y = 14'($signed(int'($urandom % 600) - 300));
      end
      positions[i] = {(in_tile || ($urandom % 8) != 0) && i < pillars, 1'($urandom), y, 2'($urandom), x};
      features[i] = {$urandom, $urandom};
    end
  endtask

  // Send beats of the tile, with random gaps
  task automatic load_tile(input int beats, input bit gaps);
    for (int beat = 0; beat < beats; beat++) begin
      int group;
      int phase;
      group = (beat / 3) % 128;
      phase = beat % 3;
      if (beat < 384 && phase == 0) begin
        position_writes_due += (beat == beats - 1) ? 1 : 2;
      end else if (beat < 384) begin
        feature_writes_due++;
      end
      while (gaps && ($urandom % 4) == 0) begin
        @(negedge clk);
        load_valid <= 1'b0;
        load_data <= {4{$urandom}};
        load_last <= 1'($urandom);
      end
      @(negedge clk);
      load_valid <= 1'b1;
      load_last <= (beat == beats - 1);
      if (beat >= 384) begin
        load_data <= {4{$urandom}};
      end else if (phase == 0) begin
        load_data <= {positions[4*group+3], positions[4*group+2], positions[4*group+1], positions[4*group]};
      end else begin
        load_data <= {features[4*group+2*phase-1], features[4*group+2*phase-2]};
      end
    end
    @(negedge clk);
    load_valid <= 1'b0;
    load_last <= 1'b0;
  endtask

  // Scatter the tile and check every update
  task automatic scatter(input int groups, input logic [15:0] cos, input logic [15:0] sin,
                         input logic [17:0] tx, input logic [17:0] ty, input int max_read_cycles,
                         input string name);
    int start_cycle;
    int kept;
    expected_drops = 0;
    kept = 0;
    for (int pillar = 0; pillar < 4 * groups; pillar++) begin
      logic [8:0] target_cell;
      if (reference(positions[pillar], cos, sin, tx, ty, target_cell)) begin
        expected[pillar % 2].push_back({target_cell, features[pillar]});
        kept++;
      end else begin
        expected_drops++;
      end
    end
    drops_seen = 0;
    reads_done_count = 0;
    done_count = 0;
    first_update_cycle = -1;
    @(negedge clk);
    ctl_start <= 1'b1;
    ctl_groups <= 8'(groups);
    coef_cos <= cos;
    coef_sin <= sin;
    coef_tx <= tx;
    coef_ty <= ty;
    start_cycle = cycle;
    @(negedge clk);
    ctl_start <= 1'b0;
    ctl_groups <= 8'($urandom);
    coef_cos <= 16'($urandom);
    coef_sin <= 16'($urandom);
    coef_tx <= 18'($urandom);
    coef_ty <= 18'($urandom);
    fork
      begin
        wait (done_count > 0);
      end
      begin
        repeat (4000) @(negedge clk);
        fail("no ctl_done");
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk);
    if (reads_done_count != 1 || done_count != 1) begin
      fail($sformatf("%0d ctl_reads_done and %0d ctl_done pulses", reads_done_count, done_count));
    end
    if (drops_seen != expected_drops) begin
      fail($sformatf("%0d drops counted, expected %0d", drops_seen, expected_drops));
    end
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      fail($sformatf("%0d updates missing", expected[0].size() + expected[1].size()));
    end
    if (max_read_cycles > 0 && reads_done_cycle - start_cycle > max_read_cycles) begin
      fail($sformatf("reads took %0d cycles, limit %0d", reads_done_cycle - start_cycle, max_read_cycles));
    end
    if (position_writes != position_writes_due || feature_writes != feature_writes_due) begin
      fail($sformatf("%0d position and %0d feature buffer writes since the last scatter, expected %0d and %0d",
                     position_writes, feature_writes, position_writes_due, feature_writes_due));
    end
    position_writes = 0;
    feature_writes = 0;
    position_writes_due = 0;
    feature_writes_due = 0;
    if (groups > 0 && kept > 0 && (reference(positions[0], cos, sin, tx, ty, ignored_cell) ||
                                   reference(positions[1], cos, sin, tx, ty, ignored_cell))
        && credit_percent == 100 && first_update_cycle - start_cycle != 10) begin
      fail($sformatf("first update %0d cycles after ctl_start, expected 10", first_update_cycle - start_cycle));
    end
    $display("  %s: %0d groups, %0d kept, %0d dropped, reads done after %0d cycles",
             name, groups, kept, expected_drops, reads_done_cycle - start_cycle);
  endtask

  // Pick a rotation and a translation that bring pillar 0 into the tile
  task automatic aim(output logic [15:0] cos, output logic [15:0] sin, output logic [17:0] tx,
                     output logic [17:0] ty, input bit wide);
    longint x;
    longint y;
    longint u;
    longint v;
    cos = 16'($urandom);
    sin = 16'($urandom);
    if (!wide) begin
      cos = 16'($signed(int'($urandom % 32768) - 16384));
      sin = 16'($signed(int'($urandom % 32768) - 16384));
    end
    x = longint'($signed(positions[0][13:0]));
    y = longint'($signed(positions[0][29:16]));
    u = longint'($signed(cos)) * x - longint'($signed(sin)) * y;
    v = longint'($signed(sin)) * x + longint'($signed(cos)) * y;
    tx = 18'(-(u >>> 14) + longint'($urandom % 512));
    ty = 18'(-(v >>> 14) + longint'($urandom % 256));
  endtask

  task automatic reset_lane(input int length);
    @(negedge clk);
    checking = 1'b0;
    rst_n <= 1'b0;
    load_valid <= 1'b0;
    ctl_start <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    for (int stream = 0; stream < 2; stream++) begin
      expected[stream].delete();
      outstanding[stream] = 0;
      grid_queue[stream] = 0;
    end
    checking = 1'b1;
  endtask

  initial begin
    logic [15:0] cos;
    logic [15:0] sin;
    logic [17:0] tx;
    logic [17:0] ty;

    $display("bev_lane unit test");
    reset_lane(4);

    $display("identity, cell edges");
    make_tile(512, 1'b0);
    for (int i = 0; i < 16; i++) begin
      logic signed [13:0] x;
      logic signed [13:0] y;
      x = 14'(i % 4 == 0 ? -1 : i % 4 == 1 ? 0 : i % 4 == 2 ? 511 : 512);
      y = 14'(i / 4 == 0 ? -1 : i / 4 == 1 ? 0 : i / 4 == 2 ? 255 : 256);
      positions[i] = {1'b1, 1'b0, y, 2'b00, x};
    end
    positions[5][31] = 1'b0;
    load_tile(12, 1'b0);
    scatter(4, 16'h4000, 16'h0000, 18'h0, 18'h0, 0, "identity");

    $display("worked example, 30 degrees");
    make_tile(0, 1'b0);
    positions[0] = {1'b1, 1'b0, 14'h3F9C, 2'b00, 14'h01E0};
    if (!reference(positions[0], 16'h376D, 16'h2000, 18'h3FF80, 18'h00040, ignored_cell)
        || ignored_cell != 9'd437) begin
      fail($sformatf("reference model gives cell %0d for the worked example", ignored_cell));
    end
    load_tile(3, 1'b0);
    scatter(1, 16'h376D, 16'h2000, 18'h3FF80, 18'h00040, 0, "worked example");

    $display("random rotations, gaps in the load");
    for (int tile = 0; tile < 6; tile++) begin
      int groups;
      groups = 1 + $urandom % 24;
      make_tile(4 * groups, tile >= 4);
      aim(cos, sin, tx, ty, tile >= 4);
      load_tile(3 * groups, 1'b1);
      scatter(groups, cos, sin, tx, ty, 0, $sformatf("tile %0d", tile));
    end

    $display("empty scatter");
    scatter(0, 16'h4000, 16'h0, 18'h0, 18'h0, 0, "no groups");

    $display("full tile, beats past 384, credits returned at once");
    make_tile(512, 1'b0);
    aim(cos, sin, tx, ty, 1'b0);
    load_tile(390, 1'b0);
    scatter(128, cos, sin, tx, ty, 260, "full");

    $display("full tile, every pillar kept");
    make_tile(512, 1'b0, 1'b1);
    load_tile(384, 1'b0);
    scatter(128, 16'h4000, 16'h0, 18'h0, 18'h0, 260, "dense");

    $display("slow credits");
    credit_percent = 15;
    make_tile(160, 1'b0);
    aim(cos, sin, tx, ty, 1'b0);
    load_tile(120, 1'b1);
    scatter(40, cos, sin, tx, ty, 0, "slow credits");
    credit_percent = 100;

    $display("partial last group");
    for (int extra = 1; extra <= 2; extra++) begin
      make_tile(44, 1'b0, 1'b1);
      load_tile(30 + extra, 1'b0);
      scatter(10, 16'h4000, 16'h0, 18'h0, 18'h0, 0, $sformatf("%0d extra beats", extra));
    end

    $display("reset during a scatter");
    make_tile(200, 1'b0);
    aim(cos, sin, tx, ty, 1'b0);
    load_tile(150, 1'b0);
    @(negedge clk);
    ctl_start <= 1'b1;
    ctl_groups <= 8'd50;
    @(negedge clk);
    ctl_start <= 1'b0;
    repeat (40) @(negedge clk);
    reset_lane(3);
    if (upd_valid != 2'b00 || ctl_done || ctl_reads_done) begin
      fail("outputs active after reset");
    end
    make_tile(64, 1'b0);
    aim(cos, sin, tx, ty, 1'b0);
    load_tile(48, 1'b1);
    scatter(16, cos, sin, tx, ty, 40, "after reset");

    $display("writer clock stopped for %0d edges between loads and scatters", closed_edges);
    if (closed_edges == 0) begin
      fail("the writer clock was never expected to stop");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
