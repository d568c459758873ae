diff --git a/model/bev_model_pkg.sv b/model/bev_model_pkg.sv
index 1e6d80c..3d8381f 100644
--- a/model/bev_model_pkg.sv
+++ b/model/bev_model_pkg.sv
@@ -92,6 +92,7 @@ package bev_model_pkg;
     logic [63:0] grid [CELLS][SWEEPS];
     int used_beats;
     int cell_index;
+    logic [31:0] position;
 
     used_beats = (beats.size() > MAX_BEATS) ? MAX_BEATS : beats.size();
     result.groups = used_beats / 3;
@@ -108,9 +109,11 @@ package bev_model_pkg;
       result.dropped[s] = 0;
       result.kept[s] = 0;
       for (int p = 0; p < 4 * result.groups; p++) begin
-        cell_index = pillar_cell(pillar_position(beats, s, p), set[s]);
+        position = pillar_position(beats, s, p);
+        cell_index = pillar_cell(position, set[s]);
         if (cell_index < 0) begin
-          result.dropped[s]++;
+          // Padding (valid = 0) is dropped but not counted
+          if (position[31]) result.dropped[s]++;
         end else begin
           result.kept[s]++;
           grid[cell_index][s] = channel_max(grid[cell_index][s], pillar_features(beats, s, p));
