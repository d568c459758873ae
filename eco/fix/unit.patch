diff --git a/tests/unit/lane/bev_lane_tb.sv b/tests/unit/lane/bev_lane_tb.sv
index d540982..54dc857 100644
--- a/tests/unit/lane/bev_lane_tb.sv
+++ b/tests/unit/lane/bev_lane_tb.sv
@@ -51,6 +51,16 @@ module bev_lane_tb;
   int  credit_percent = 100;
   bit  checking = 1'b0;
 
+  // Coefficients of the running scatter and the count due from each read
+  logic [15:0] scatter_cos;
+  logic [15:0] scatter_sin;
+  logic [17:0] scatter_tx;
+  logic [17:0] scatter_ty;
+  int          due_cycles [$];
+  int          due_counts [$];
+  int          timed_words = 0;
+  int          due_count;
+
   // Compute the cell of one pillar
   function automatic bit reference(input logic [31:0] position, input logic [15:0] cos,
                                    input logic [15:0] sin, input logic [17:0] tx,
@@ -71,6 +81,13 @@ module bev_lane_tb;
     return position[31] && column >= 0 && column <= 31 && row >= 0 && row <= 15;
   endfunction
 
+  // A pillar counts when it is valid and its cell falls outside the tile
+  function automatic int counted(input logic [31:0] position, input logic [15:0] cos,
+                                 input logic [15:0] sin, input logic [17:0] tx, input logic [17:0] ty);
+    logic [8:0] target_cell;
+    return (position[31] && !reference(position, cos, sin, tx, ty, target_cell)) ? 1 : 0;
+  endfunction
+
   task automatic fail(input string message);
     $display("ERROR at cycle %0d: %s", cycle, message);
     errors++;
@@ -88,6 +105,32 @@ module bev_lane_tb;
         fail("output unknown after reset");
       end
       drops_seen += int'(ctl_dropped);
+
+      // Take the coefficients as the lane registers them with ctl_start
+      if (ctl_start) begin
+        scatter_cos = coef_cos;
+        scatter_sin = coef_sin;
+        scatter_tx = coef_tx;
+        scatter_ty = coef_ty;
+      end
+
+      // Expect each word's count six cycles after its sweep-buffer read
+      if (dut.read) begin
+        due_cycles.push_back(cycle + 6);
+        due_counts.push_back(counted(positions[2 * dut.read_address], scatter_cos, scatter_sin, scatter_tx, scatter_ty)
+                             + counted(positions[2 * dut.read_address + 1], scatter_cos, scatter_sin, scatter_tx,
+                                       scatter_ty));
+      end
+      if (due_cycles.size() > 0 && due_cycles[0] == cycle) begin
+        void'(due_cycles.pop_front());
+        due_count = due_counts.pop_front();
+        timed_words++;
+        if (int'(ctl_dropped) != due_count) begin
+          fail($sformatf("ctl_dropped is %0d, expected %0d six cycles after the read", ctl_dropped, due_count));
+        end
+      end else if (ctl_dropped != 2'd0) begin
+        fail($sformatf("ctl_dropped is %0d with no read six cycles before", ctl_dropped));
+      end
       if (ctl_reads_done) begin
         reads_done_count++;
         reads_done_cycle = cycle;
@@ -259,9 +302,8 @@ module bev_lane_tb;
       if (reference(positions[pillar], cos, sin, tx, ty, target_cell)) begin
         expected[pillar % 2].push_back({target_cell, features[pillar]});
         kept++;
-      end else begin
-        expected_drops++;
       end
+      expected_drops += counted(positions[pillar], cos, sin, tx, ty);
     end
     drops_seen = 0;
     reads_done_count = 0;
@@ -318,7 +360,7 @@ module bev_lane_tb;
         && credit_percent == 100 && first_update_cycle - start_cycle != 10) begin
       fail($sformatf("first update %0d cycles after ctl_start, expected 10", first_update_cycle - start_cycle));
     end
-    $display("  %s: %0d groups, %0d kept, %0d dropped, reads done after %0d cycles",
+    $display("  %s: %0d groups, %0d kept, %0d counted as dropped, reads done after %0d cycles",
              name, groups, kept, expected_drops, reads_done_cycle - start_cycle);
   endtask
 
@@ -352,6 +394,8 @@ module bev_lane_tb;
     repeat (length) @(negedge clk);
     rst_n <= 1'b1;
     repeat (2) @(negedge clk);
+    due_cycles.delete();
+    due_counts.delete();
     for (int stream = 0; stream < 2; stream++) begin
       expected[stream].delete();
       outstanding[stream] = 0;
@@ -392,6 +436,24 @@ module bev_lane_tb;
     load_tile(3, 1'b0);
     scatter(1, 16'h376D, 16'h2000, 18'h3FF80, 18'h00040, 0, "worked example");
 
+    $display("padding and valid pillars outside, in pairs");
+    make_tile(0, 1'b0);
+    for (int word = 0; word < 16; word++) begin
+      logic [1:0] kinds [2];
+      kinds[0] = 2'(word % 4);
+      kinds[1] = 2'(word / 4);
+      for (int pipe = 0; pipe < 2; pipe++) begin
+        // Bit 0 places the cell outside the tile, bit 1 makes the pillar valid
+        positions[2 * word + pipe] = {kinds[pipe][1], 1'b0, kinds[pipe][0] ? 14'h3FF0 : 14'(16 * word),
+                                      2'b00, 14'(16 * word + 8 * pipe)};
+      end
+    end
+    load_tile(24, 1'b0);
+    scatter(8, 16'h4000, 16'h0000, 18'h0, 18'h0, 0, "padding pairs");
+    if (expected_drops != 8) begin
+      fail($sformatf("the padding pairs hold %0d valid pillars outside, expected 8", expected_drops));
+    end
+
     $display("random rotations, gaps in the load");
     for (int tile = 0; tile < 6; tile++) begin
       int groups;
@@ -450,6 +512,11 @@ module bev_lane_tb;
     load_tile(48, 1'b1);
     scatter(16, cos, sin, tx, ty, 40, "after reset");
 
+    $display("ctl_dropped checked six cycles after %0d reads", timed_words);
+    if (timed_words == 0) begin
+      fail("no read was followed to ctl_dropped");
+    end
+
     $display("writer clock stopped for %0d edges between loads and scatters", closed_edges);
     if (closed_edges == 0) begin
       fail("the writer clock was never expected to stop");
