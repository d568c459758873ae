diff --git a/rtl/bev_lane.sv b/rtl/bev_lane.sv
index adb5d3d..094efcc 100644
--- a/rtl/bev_lane.sv
+++ b/rtl/bev_lane.sv
@@ -40,12 +40,15 @@ module bev_lane (
   logic [127:0]       feature_word;
   logic               read;
   logic [7:0]         read_address;
+  logic               summing;
   logic               result_valid;
   logic signed [15:0] cos;
   logic signed [15:0] sin;
   logic signed [17:0] tx;
   logic signed [17:0] ty;
   logic [1:0]         keep;
+  logic [1:0]         outside;
+  logic [1:0]         counted;
   logic [1:0]         push;
   logic [1:0]         drop;
   logic [1:0]         pop;
@@ -128,6 +131,7 @@ module bev_lane (
     .drop              (drop),
     .read              (read),
     .read_address      (read_address),
+    .summing           (summing),
     .result_valid      (result_valid),
     .pipe_clock_enable (pipe_clock_enable),
     .cos               (cos),
@@ -149,12 +153,14 @@ module bev_lane (
       .tx            (tx),
       .ty            (ty),
       .keep          (keep[stream]),
+      .outside       (outside[stream]),
       .target_cell   (target_cell[9*stream +: 9]),
       .target_features (target_features[64*stream +: 64])
     );
 
     assign push[stream] = result_valid & keep[stream];
     assign drop[stream] = result_valid & ~keep[stream];
+    assign counted[stream] = summing & outside[stream];
 
     bev_lane_output #(
       .DEPTH (OUTPUT_DEPTH)
@@ -172,12 +178,12 @@ module bev_lane (
     );
   end
 
-  // Count the dropped pillars
+  // Count the valid pillars outside the tile
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       ctl_dropped <= 2'd0;
     end else begin
-      ctl_dropped <= {drop[1] & drop[0], drop[1] ^ drop[0]};
+      ctl_dropped <= {counted[1] & counted[0], counted[1] ^ counted[0]};
     end
   end
 
diff --git a/rtl/bev_lane_pipe.sv b/rtl/bev_lane_pipe.sv
index 14a6876..9785803 100644
--- a/rtl/bev_lane_pipe.sv
+++ b/rtl/bev_lane_pipe.sv
@@ -8,6 +8,7 @@ module bev_lane_pipe (
   input  logic signed [17:0] tx,
   input  logic signed [17:0] ty,
   output logic               keep,
+  output logic               outside,
   output logic [8:0]         target_cell,
   output logic [63:0]        target_features
 );
@@ -40,6 +41,7 @@ module bev_lane_pipe (
   logic signed [15:0] column;
   logic signed [15:0] row;
   logic [63:0]        sum_features;
+  logic               in_tile;
 
   // Register the pillar
   always_ff @(posedge gated_clk) begin
@@ -88,8 +90,11 @@ module bev_lane_pipe (
   end
 
   // Bound the cell to the tile
+  assign in_tile = (column[15:5] == '0) & (row[15:4] == '0);
+  assign outside = sum_valid & ~in_tile;
+
   always_ff @(posedge gated_clk) begin
-    keep <= sum_valid & (column[15:5] == '0) & (row[15:4] == '0);
+    keep <= sum_valid & in_tile;
     target_cell <= {row[3:0], column[4:0]};
     target_features <= sum_features;
   end
diff --git a/rtl/bev_lane_reader.sv b/rtl/bev_lane_reader.sv
index c4f7429..3a6a870 100644
--- a/rtl/bev_lane_reader.sv
+++ b/rtl/bev_lane_reader.sv
@@ -14,6 +14,7 @@ module bev_lane_reader #(
   input  logic [1:0]          drop,
   output logic                read,
   output logic [7:0]          read_address,
+  output logic                summing,
   output logic                result_valid,
   output logic                pipe_clock_enable,
   output logic signed [15:0]  cos,
@@ -129,6 +130,7 @@ module bev_lane_reader #(
     end
   end
 
+  assign summing = in_flight[4];
   assign result_valid = in_flight[5];
 
   // Clock the pipes while any read is in flight
