diff --git a/rtl/axil_registers.sv b/rtl/axil_registers.sv
index d3f8423..ddd2d3d 100644
--- a/rtl/axil_registers.sv
+++ b/rtl/axil_registers.sv
@@ -25,6 +25,7 @@ module axil_registers (
 
   output logic        point_records,
   output logic        feature_records,
+  output logic        guard,
   output logic [7:0]  edge_threshold,
   output logic [5:0]  capture,
   output logic [11:0] outlier,
@@ -78,7 +79,7 @@ module axil_registers (
     read_value = '0;
     case (read_word)
       10'd0:   read_value = IDENTITY;
-      10'd1:   read_value = {30'd0, feature_records, point_records};
+      10'd1:   read_value = {29'd0, guard, feature_records, point_records};
       10'd2:   read_value = {24'd0, edge_threshold};
       10'd3:   read_value = {26'd0, capture};
       10'd4:   read_value = {20'd0, outlier};
@@ -171,6 +172,7 @@ module axil_registers (
     if (reset) begin
       point_records       <= 1'b1;
       feature_records     <= 1'b1;
+      guard               <= 1'b0;
       edge_threshold      <= 8'd16;
       capture             <= 6'd24;
       outlier             <= 12'd8;
@@ -186,6 +188,7 @@ module axil_registers (
           if (s_axil_wstrb[0]) begin
             point_records   <= s_axil_wdata[0];
             feature_records <= s_axil_wdata[1];
+            guard           <= s_axil_wdata[2];
           end
           if (s_axil_wstrb[1] && s_axil_wdata[8])
             clear_counts_request <= 1'b1;
diff --git a/rtl/core_status.sv b/rtl/core_status.sv
index 267ae63..5a10c45 100644
--- a/rtl/core_status.sv
+++ b/rtl/core_status.sv
@@ -6,6 +6,7 @@ module core_status (
 
   input  logic        point_records,
   input  logic        feature_records,
+  input  logic        guard,
   input  logic [7:0]  edge_threshold,
   input  logic [5:0]  capture,
   input  logic [11:0] outlier,
@@ -14,6 +15,7 @@ module core_status (
   input  logic        tile_start,
   output logic        tile_point_records,
   output logic        tile_feature_records,
+  output logic        tile_guard,
   output logic [7:0]  tile_edge_threshold,
   output logic [5:0]  tile_capture,
   output logic [11:0] tile_outlier,
@@ -53,6 +55,7 @@ module core_status (
     if (reset) begin
       tile_point_records   <= 1'b1;
       tile_feature_records <= 1'b1;
+      tile_guard           <= 1'b0;
       tile_edge_threshold  <= 8'd16;
       tile_capture         <= 6'd24;
       tile_outlier         <= 12'd8;
@@ -60,6 +63,7 @@ module core_status (
     end else if (tile_start) begin
       tile_point_records   <= point_records;
       tile_feature_records <= feature_records;
+      tile_guard           <= guard;
       tile_edge_threshold  <= edge_threshold;
       tile_capture         <= capture;
       tile_outlier         <= outlier;
diff --git a/rtl/epe_unit.sv b/rtl/epe_unit.sv
index b99aecc..6c4d9e4 100644
--- a/rtl/epe_unit.sv
+++ b/rtl/epe_unit.sv
@@ -4,6 +4,7 @@ module epe_unit (
   input  logic             clk,
   input  logic             reset,
   input  logic             test_enable,
+  input  logic             tile_guard,
 
   input  logic             queue_valid,
   input  logic [63:0]      queue_data,
@@ -127,6 +128,9 @@ module epe_unit (
   logic [3:0][4:0]          window_one;
   logic [3:0][3:0]          window_two;
   logic [3:0][3:0]          window_negative;
+  logic [9:0]               nearest_distance;
+  logic                     labels_differ;
+  logic                     use_nearest;
   logic [3:0][9:0]          window_distance;
 
   logic [2:0]               result_valid;
@@ -383,8 +387,18 @@ module epe_unit (
     window_negative <= digit_negative;
   end
 
+  // take the nearest distance across a label change
+  // Each label is compared with sample 0 instead of the nearest sample. That
+  // flags the same windows, since the nearest sample is one of the four, and
+  // takes fewer gates.
+  assign nearest_distance = window_pixel[window_nearest][15:6];
+  assign labels_differ = (window_pixel[1][5:0] != window_pixel[0][5:0])
+    | (window_pixel[2][5:0] != window_pixel[0][5:0])
+    | (window_pixel[3][5:0] != window_pixel[0][5:0]);
+  assign use_nearest = tile_guard & labels_differ;
+
   for (genvar i = 0; i < 4; i++) begin : g_distance
-    assign window_distance[i] = window_pixel[i][15:6];
+    assign window_distance[i] = use_nearest ? nearest_distance : window_pixel[i][15:6];
   end
 
   // interpolate and scale
diff --git a/rtl/stonewall_epe.sv b/rtl/stonewall_epe.sv
index 43ef014..3019104 100644
--- a/rtl/stonewall_epe.sv
+++ b/rtl/stonewall_epe.sv
@@ -62,6 +62,7 @@ module stonewall_epe #(
   // register settings and requests
   logic        point_records;
   logic        feature_records;
+  logic        guard;
   logic [7:0]  edge_threshold;
   logic [5:0]  capture;
   logic [11:0] outlier;
@@ -84,6 +85,7 @@ module stonewall_epe #(
   logic [7:0]  probe_tile;
   logic        tile_point_records;
   logic        tile_feature_records;
+  logic        tile_guard;
   logic [7:0]  tile_edge_threshold;
   logic [5:0]  tile_capture;
   logic [11:0] tile_outlier;
@@ -229,6 +231,7 @@ module stonewall_epe #(
     .s_axil_rready        (s_axil_rready),
     .point_records        (point_records),
     .feature_records      (feature_records),
+    .guard                (guard),
     .edge_threshold       (edge_threshold),
     .capture              (capture),
     .outlier              (outlier),
@@ -250,6 +253,7 @@ module stonewall_epe #(
     .reset                (core_reset),
     .point_records        (point_records),
     .feature_records      (feature_records),
+    .guard                (guard),
     .edge_threshold       (edge_threshold),
     .capture              (capture),
     .outlier              (outlier),
@@ -257,6 +261,7 @@ module stonewall_epe #(
     .tile_start           (tile_start),
     .tile_point_records   (tile_point_records),
     .tile_feature_records (tile_feature_records),
+    .tile_guard           (tile_guard),
     .tile_edge_threshold  (tile_edge_threshold),
     .tile_capture         (tile_capture),
     .tile_outlier         (tile_outlier),
@@ -457,6 +462,7 @@ module stonewall_epe #(
     .clk          (core_clk),
     .reset        (core_reset),
     .test_enable  (scan_en),
+    .tile_guard   (tile_guard),
     .queue_valid  (queue_valid),
     .queue_data   (queue_data),
     .queue_read   (queue_read),
