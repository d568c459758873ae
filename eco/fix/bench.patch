diff --git a/tb/run.sh b/tb/run.sh
index 5dfd169..e2e43c1 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -24,6 +24,10 @@ runs=(
   "+test=drain_stall +seed=9"
   "+test=boundary +seed=10"
   "+test=registers +seed=11"
+  "+test=dropped_padding +seed=12"
+  "+test=dropped_pair +seed=13"
+  "+test=dropped_read +seed=14"
+  "+test=dropped_reset +seed=15"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
diff --git a/tb/struma_bev_tb.sv b/tb/struma_bev_tb.sv
index ed8678e..58e3edd 100644
--- a/tb/struma_bev_tb.sv
+++ b/tb/struma_bev_tb.sv
@@ -1434,6 +1434,139 @@ module struma_bev_tb;
     return tile;
   endfunction
 
+  // ---------------------------------------------------------------------
+  // Dropped pillars
+
+  localparam int VALID_INSIDE = 0;
+  localparam int VALID_OUTSIDE = 1;
+  localparam int PADDING_INSIDE = 2;
+  localparam int PADDING_OUTSIDE = 3;
+
+  // Kind of each pillar of the next tile, by sweep and pillar
+  int pillar_kinds [SWEEPS][512];
+
+  // Kinds of the two pillars of a word, pipe 0 first. The first four pair a
+  // padding pillar with a valid one outside the tile.
+  int pair_kinds [8][2] = '{
+    '{PADDING_OUTSIDE, VALID_OUTSIDE},
+    '{VALID_OUTSIDE, PADDING_OUTSIDE},
+    '{PADDING_INSIDE, VALID_OUTSIDE},
+    '{VALID_OUTSIDE, PADDING_INSIDE},
+    '{VALID_OUTSIDE, VALID_OUTSIDE},
+    '{PADDING_INSIDE, PADDING_OUTSIDE},
+    '{VALID_INSIDE, VALID_OUTSIDE},
+    '{PADDING_OUTSIDE, VALID_INSIDE}
+  };
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      VALID_INSIDE: return "valid inside";
+      VALID_OUTSIDE: return "valid outside";
+      PADDING_INSIDE: return "padding inside";
+      default: return "padding outside";
+    endcase
+  endfunction
+
+  // Find a valid position that the set takes to a column and row, which may
+  // lie outside the tile
+  function automatic bit position_at(coef_t c, int column, int row, output logic [31:0] position);
+    real cos_value;
+    real sin_value;
+    real du;
+    real dv;
+    real norm;
+    int  x;
+    int  y;
+
+    cos_value = real'(int'($signed(c.cos))) / 16384.0;
+    sin_value = real'(int'($signed(c.sin))) / 16384.0;
+    norm = cos_value * cos_value + sin_value * sin_value;
+    du = real'(16 * column + random_range(3, 12)) - real'(int'($signed(c.tx)));
+    dv = real'(16 * row + random_range(3, 12)) - real'(int'($signed(c.ty)));
+    x = int'((cos_value * du + sin_value * dv) / norm);
+    y = int'((cos_value * dv - sin_value * du) / norm);
+    for (int dx = -2; dx <= 2; dx++) begin
+      for (int dy = -2; dy <= 2; dy++) begin
+        if (x + dx >= -8192 && x + dx <= 8191 && y + dy >= -8192 && y + dy <= 8191
+            && (rotated_u(c, x + dx, y + dy) >>> 18) == column && (rotated_v(c, x + dx, y + dy) >>> 18) == row) begin
+          position = pack_position(x + dx, y + dy, 1'b1);
+          return 1;
+        end
+      end
+    end
+    return 0;
+  endfunction
+
+  // Pick a position of one kind. Outside pillars are mostly in the ring of
+  // cells around the tile, so that a bounds check off by one cell shows.
+  function automatic logic [31:0] pillar_of_kind(coef_t c, int kind);
+    logic [31:0] position;
+    bit          found;
+    bit          in_tile;
+    int          column;
+    int          row;
+
+    in_tile = (kind == VALID_INSIDE || kind == PADDING_INSIDE);
+    found = 0;
+    for (int attempt = 0; attempt < 200 && !found; attempt++) begin
+      if (in_tile) begin
+        found = position_at(c, random_range(0, 31), random_range(0, 15), position);
+      end else if (random_range(0, 3) == 0) begin
+        position = pack_position(random_range(-8192, 8191), random_range(-8192, 8191), 1'b1);
+        found = pillar_cell(position, c) < 0;
+      end else begin
+        do begin
+          column = random_range(-3, 34);
+          row = random_range(-3, 18);
+        end while (column >= 0 && column <= 31 && row >= 0 && row <= 15);
+        found = position_at(c, column, row, position);
+      end
+    end
+    if (!found) begin
+      fail($sformatf("no position found for a pillar %s", kind_name(kind)));
+      return 32'h0;
+    end
+
+    // Check the valid twin against the kind
+    if ((pillar_cell(position, c) >= 0) != in_tile) begin
+      fail($sformatf("pillar %s placed in cell %0d", kind_name(kind), pillar_cell(position, c)));
+    end
+    position[31] = (kind == VALID_INSIDE || kind == VALID_OUTSIDE);
+    return position;
+  endfunction
+
+  // Build a tile from pillar_kinds and count its valid pillars outside the tile
+  function automatic tile_c kind_tile(coef_set_t set, int groups, string label, output int counted [SWEEPS]);
+    tile_c tile = new_tile(label);
+    blank_beats(tile.beats, 3 * groups);
+    for (int s = 0; s < SWEEPS; s++) begin
+      counted[s] = 0;
+      for (int p = 0; p < 4 * groups; p++) begin
+        put_pillar(tile.beats, s, p, pillar_of_kind(set[s], pillar_kinds[s][p]),
+                   random64() | 64'h0101_0101_0101_0101);
+        if (pillar_kinds[s][p] == VALID_OUTSIDE) counted[s]++;
+      end
+    end
+    return tile;
+  endfunction
+
+  // Fill pillar_kinds with random kinds, in per cent of valid outside and of padding
+  function automatic void random_kinds(int outside_percent, int padding_percent);
+    int pick;
+    for (int s = 0; s < SWEEPS; s++) begin
+      for (int p = 0; p < 512; p++) begin
+        pick = random_range(0, 99);
+        if (pick < outside_percent) begin
+          pillar_kinds[s][p] = VALID_OUTSIDE;
+        end else if (pick < outside_percent + padding_percent) begin
+          pillar_kinds[s][p] = random_range(0, 1) ? PADDING_INSIDE : PADDING_OUTSIDE;
+        end else begin
+          pillar_kinds[s][p] = VALID_INSIDE;
+        end
+      end
+    end
+  endfunction
+
   // ---------------------------------------------------------------------
   // Sequencing tasks
 
@@ -2227,6 +2360,225 @@ module struma_bev_tb;
     check_counters("after the latency tiles");
   endtask
 
+  // Compare the model's count of a drained tile with the bench's own
+  function automatic void check_model_dropped(tile_c tile, int counted [SWEEPS]);
+    if (tile.matched < 0) begin
+      fail($sformatf("tile %0d (%s) matched no set", tile.id, tile.label));
+      return;
+    end
+    for (int s = 0; s < SWEEPS; s++) begin
+      if (tile.results[tile.matched].dropped[s] != counted[s]) begin
+        fail($sformatf("tile %0d (%s) sweep %0d: the model counts %0d dropped, the tile holds %0d valid pillars outside",
+                       tile.id, tile.label, s, tile.results[tile.matched].dropped[s], counted[s]));
+      end
+    end
+  endfunction
+
+  // Poll STATUS until the scatter bit rises (falling = 0) or falls (falling = 1)
+  task automatic wait_scatter(input bit falling, input string what);
+    logic [31:0] status;
+    for (int poll = 0; poll < 3000; poll++) begin
+      read_reg(ADDR_STATUS, status);
+      if (status[1] != falling) return;
+    end
+    fail($sformatf("STATUS never showed %s", what));
+    finish_bench();
+  endtask
+
+  // Padding inside and outside the tile, alone and mixed with valid pillars
+  task automatic test_dropped_padding();
+    coef_set_t set;
+    tile_c     tile;
+    int        counted [SWEEPS];
+    int        groups;
+
+    ready_mode = 1;
+    ready_low_percent = 20;
+    load_gap_percent = 10;
+    for (int round = 0; round < 10; round++) begin
+      set = random_set(40);
+      load_set(set);
+      groups = (round == 5) ? 128 : random_range(1, 128);
+      case (round)
+        0: foreach (pillar_kinds[lane, p]) pillar_kinds[lane][p] = PADDING_INSIDE;
+        1: foreach (pillar_kinds[lane, p]) pillar_kinds[lane][p] = PADDING_OUTSIDE;
+        2: random_kinds(0, 100);
+        3: random_kinds(100, 0);
+        4: random_kinds(50, 50);
+        // One lane of padding alone beside lanes of valid pillars outside
+        6: begin
+          for (int p = 0; p < 512; p++) begin
+            pillar_kinds[0][p] = PADDING_OUTSIDE;
+            pillar_kinds[1][p] = VALID_OUTSIDE;
+            pillar_kinds[2][p] = PADDING_INSIDE;
+            pillar_kinds[3][p] = VALID_OUTSIDE;
+          end
+        end
+        default: random_kinds(random_range(5, 40), random_range(5, 40));
+      endcase
+      tile = kind_tile(set, groups, $sformatf("padding round %0d", round), counted);
+      push_tile(tile);
+      wait_idle(20000, "a padding tile");
+      $display("[%s] round %0d: %0d groups, valid pillars outside %0d %0d %0d %0d", test_name, round,
+               groups, counted[0], counted[1], counted[2], counted[3]);
+      check_model_dropped(tile, counted);
+      check_counters($sformatf("after padding round %0d", round));
+    end
+  endtask
+
+  // Both pipes drop in the same cycle, one pillar of the word counted
+  task automatic test_dropped_pair();
+    coef_set_t set;
+    tile_c     tile;
+    int        counted [SWEEPS];
+    int        kind;
+
+    ready_mode = 0;
+    set = random_set(30);
+    load_set(set);
+
+    // One word of each pair in every lane, then a word of valid pillars inside
+    for (int n = 0; n < 8; n++) begin
+      for (int s = 0; s < SWEEPS; s++) begin
+        pillar_kinds[s][0] = pair_kinds[(n + s) % 8][0];
+        pillar_kinds[s][1] = pair_kinds[(n + s) % 8][1];
+        pillar_kinds[s][2] = VALID_INSIDE;
+        pillar_kinds[s][3] = VALID_INSIDE;
+      end
+      tile = kind_tile(set, 1, $sformatf("pair %0d", n), counted);
+      push_tile(tile);
+      wait_idle(5000, "a pair tile");
+      for (int s = 0; s < SWEEPS; s++) begin
+        $display("[%s] pair %0d lane %0d: %s and %s, counts %0d", test_name, n, s,
+                 kind_name(pillar_kinds[s][0]), kind_name(pillar_kinds[s][1]), counted[s]);
+      end
+      check_model_dropped(tile, counted);
+      check_counters($sformatf("after pair %0d", n));
+    end
+
+    // Words of one padding and one valid pillar outside, back to back
+    for (int round = 0; round < 3; round++) begin
+      for (int s = 0; s < SWEEPS; s++) begin
+        for (int word = 0; word < 256; word++) begin
+          kind = random_range(0, 3);
+          pillar_kinds[s][2 * word] = pair_kinds[kind][0];
+          pillar_kinds[s][2 * word + 1] = pair_kinds[kind][1];
+        end
+      end
+      tile = kind_tile(set, (round == 0) ? 128 : random_range(2, 127), $sformatf("pairs back to back %0d", round),
+                       counted);
+      push_tile(tile);
+      wait_idle(20000, "a tile of pairs");
+      $display("[%s] %0d words of a padding and a valid pillar outside count %0d %0d %0d %0d", test_name,
+               tile.beats.size() * 2 / 3, counted[0], counted[1], counted[2], counted[3]);
+      for (int s = 0; s < SWEEPS; s++) begin
+        if (counted[s] != tile.beats.size() * 2 / 3) begin
+          fail($sformatf("lane %0d holds %0d valid pillars outside in %0d words", s, counted[s], tile.beats.size() * 2 / 3));
+        end
+      end
+      check_model_dropped(tile, counted);
+      check_counters($sformatf("after pairs back to back %0d", round));
+    end
+  endtask
+
+  // DROPPED read as soon as STATUS shows the end of the scatter
+  task automatic test_dropped_read();
+    coef_set_t   set;
+    tile_c       tile;
+    int          counted [SWEEPS];
+    int          earlier [SWEEPS];
+    int          groups;
+    int          s;
+    logic [31:0] data;
+
+    ready_mode = 0;
+    for (int n = 0; n < 8; n++) begin
+      set = random_set(40);
+      load_set(set);
+      groups = (n < 2) ? 128 : random_range(32, 128);
+      random_kinds(random_range(10, 40), random_range(10, 40));
+
+      // End every lane on dropped pillars, the last word two valid ones
+      // outside. The output queues are then empty when the last count
+      // lands, so the scatter ends as soon after it as the lane allows.
+      for (int lane = 0; lane < SWEEPS; lane++) begin
+        for (int p = 4 * groups - 16; p < 4 * groups; p++) begin
+          pillar_kinds[lane][p] = (p >= 4 * groups - 2 || random_range(0, 1)) ? VALID_OUTSIDE : PADDING_OUTSIDE;
+        end
+      end
+      tile = kind_tile(set, groups, $sformatf("read at scatter end %0d", n), counted);
+      earlier = model_dropped;
+      push_tile(tile);
+
+      wait_scatter(1'b0, "the scatter");
+      wait_scatter(1'b1, "the end of the scatter");
+      $display("[%s] tile %0d: scatter ended by cycle %0d", test_name, n, cycle);
+
+      // Read every lane at once, a different one first each tile
+      for (int i = 0; i < SWEEPS; i++) begin
+        s = (n + i) % SWEEPS;
+        read_reg(8'(ADDR_DROPPED + 4 * s), data);
+        if (data !== 32'(earlier[s] + counted[s])) begin
+          fail($sformatf("DROPPED(%0d) reads %0d at the end of the scatter, expected %0d", s, data,
+                         earlier[s] + counted[s]));
+        end
+      end
+      wait_idle(20000, "a tile read at scatter end");
+      check_model_dropped(tile, counted);
+      check_counters($sformatf("after the tile read at scatter end %0d", n));
+    end
+  endtask
+
+  // rst_n in mid-scatter, then a tile that must count from zero
+  task automatic test_dropped_reset();
+    coef_set_t   set;
+    tile_c       tile;
+    int          counted [SWEEPS];
+    int          earlier [SWEEPS];
+    int          resets_before;
+    int          s;
+    logic [31:0] partial;
+
+    ready_mode = 0;
+    for (int point = 0; point < 6; point++) begin
+      set = random_set(40);
+      load_set(set);
+      random_kinds(30, 30);
+
+      // Start every lane on valid pillars outside, so that the count is under way
+      for (int lane = 0; lane < SWEEPS; lane++) begin
+        for (int p = 0; p < 8; p++) pillar_kinds[lane][p] = VALID_OUTSIDE;
+      end
+      tile = kind_tile(set, 128, $sformatf("cut by rst_n %0d", point), counted);
+      earlier = model_dropped;
+      push_tile(tile);
+
+      // The partial count shows that the scatter is still running
+      wait_scatter(1'b0, "the scatter");
+      wait_cycles(20 + 10 * point);
+      s = point % SWEEPS;
+      read_reg(8'(ADDR_DROPPED + 4 * s), partial);
+      if (partial <= earlier[s] || partial >= earlier[s] + counted[s]) begin
+        fail($sformatf("DROPPED(%0d) reads %0d in mid-scatter, expected above %0d and below %0d", s, partial,
+                       earlier[s], earlier[s] + counted[s]));
+      end
+      resets_before = core_resets_handled;
+      pulse_resets(1'b1, 1'b0, point % 2);
+      $display("[%s] DROPPED(%0d) read %0d of %0d, rst_n driven at cycle %0d", test_name, s,
+               partial - earlier[s], counted[s], core_reset_drive_cycle);
+      wait (core_resets_handled > resets_before);
+      check_counters($sformatf("after rst_n in mid-scatter %0d", point));
+
+      // The next tile counts from zero
+      random_kinds(random_range(5, 40), random_range(5, 40));
+      tile = kind_tile(set, random_range(1, 128), $sformatf("after rst_n %0d", point), counted);
+      push_tile(tile);
+      wait_idle(20000, "the tile after rst_n");
+      check_model_dropped(tile, counted);
+      check_counters($sformatf("after the tile that followed rst_n %0d", point));
+    end
+  endtask
+
   // ---------------------------------------------------------------------
   // Watchdog
 
@@ -2286,6 +2638,10 @@ module struma_bev_tb;
       "boundary":    test_boundary();
       "registers":   test_registers();
       "latency":     test_latency();
+      "dropped_padding": test_dropped_padding();
+      "dropped_pair":    test_dropped_pair();
+      "dropped_read":    test_dropped_read();
+      "dropped_reset":   test_dropped_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
