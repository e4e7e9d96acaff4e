diff -ruN a/rtl/top/rpe_alert_merge.sv b/rtl/top/rpe_alert_merge.sv
--- a/rtl/top/rpe_alert_merge.sv
+++ b/rtl/top/rpe_alert_merge.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_mode,
+  input  logic [3:0]  skip,
 
   input  logic [3:0]  engine_valid,
   input  logic [41:0] engine_data [4],
@@ -149,7 +150,7 @@
       skid_valid <= 1'b0;
       alert_sent <= 1'b0;
     end else begin
-      alert_sent <= m_axis_tvalid && m_axis_tready;
+      alert_sent <= m_axis_tvalid && m_axis_tready && !skip[m_axis_tdata[17:16]];
       if (load) begin
         m_axis_tvalid <= skid_valid || pick;
         skid_valid <= 1'b0;
diff -ruN a/rtl/top/rpe_config.sv b/rtl/top/rpe_config.sv
--- a/rtl/top/rpe_config.sv
+++ b/rtl/top/rpe_config.sv
@@ -13,6 +13,7 @@
   output logic [31:0]  core_rdata,
 
   output logic         enable,
+  output logic [3:0]   skip,
   input  logic [3:0]   discard,
   input  logic [3:0]   idle,
   input  logic [3:0]   byte_scanned,
@@ -43,6 +44,7 @@
 );
 
   localparam logic [31:0] ID = 32'h5250_4531;
+  localparam logic [31:0] REVISION = 32'd1;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -114,7 +116,8 @@
     if (!rst_n) begin
       byte_sum <= 3'd0;
     end else begin
-      byte_sum <= 3'(byte_scanned[0]) + 3'(byte_scanned[1]) + 3'(byte_scanned[2]) + 3'(byte_scanned[3]);
+      byte_sum <= 3'(byte_scanned[0] && !skip[0]) + 3'(byte_scanned[1] && !skip[1]) + 3'(byte_scanned[2] && !skip[2])
+                  + 3'(byte_scanned[3] && !skip[3]);
     end
   end
 
@@ -142,6 +145,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      skip <= 4'b0000;
       snap_cycles <= 32'd0;
       snap_bytes <= 32'd0;
       snap_decisions <= 32'd0;
@@ -156,6 +160,7 @@
     end else if (control_write) begin
       if (address[15:2] == 14'h002) begin
         enable <= wdata[0];
+        skip <= wdata[7:4];
       end
       if (address[15:2] == 14'h008) begin
         snap_cycles <= cycles;
@@ -187,8 +192,9 @@
     case (address[15:2])
       14'h000: control_rdata = ID;
       14'h001: control_rdata = {24'd0, 4'd4, 4'(GROUPS)};
-      14'h002: control_rdata = {31'd0, enable};
+      14'h002: control_rdata = {24'd0, skip, 3'd0, enable};
       14'h003: control_rdata = {24'd0, idle, discard};
+      14'h005: control_rdata = REVISION;
       14'h009: control_rdata = snap_cycles;
       14'h00a: control_rdata = snap_bytes;
       14'h00b: control_rdata = snap_decisions;
diff -ruN a/rtl/top/rpe_ingress.sv b/rtl/top/rpe_ingress.sv
--- a/rtl/top/rpe_ingress.sv
+++ b/rtl/top/rpe_ingress.sv
@@ -4,6 +4,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         enable,
+  input  logic [3:0]   skip,
 
   input  logic [127:0] s_axis_tdata,
   input  logic [15:0]  s_axis_tkeep,
@@ -208,7 +209,7 @@
       tag_count <= 8'd0;
       packet_taken <= 1'b0;
     end else begin
-      packet_taken <= admit && port_first;
+      packet_taken <= admit && port_first && !skip[port_engine];
       if (admit && port_first) begin
         tag_count <= tag_count + 8'd1;
       end
diff -ruN a/rtl/top/rpe_top.sv b/rtl/top/rpe_top.sv
--- a/rtl/top/rpe_top.sv
+++ b/rtl/top/rpe_top.sv
@@ -117,6 +117,7 @@
 
   // ingress and parsing
   logic         enable;
+  logic [3:0]   skip;
   logic [3:0]   discard;
   logic         packet_taken;
 
@@ -159,6 +160,7 @@
     .clk                 (clk),
     .rst_n               (unit_reset_n),
     .enable              (enable),
+    .skip                (skip),
     .s_axis_tdata        (s_axis_tdata),
     .s_axis_tkeep        (s_axis_tkeep),
     .s_axis_tlast        (s_axis_tlast),
@@ -359,6 +361,7 @@
     .clk           (clk),
     .rst_n         (unit_reset_n),
     .scan_mode     (scan_mode),
+    .skip          (skip),
     .engine_valid  (alert_valid),
     .engine_data   (alert_data),
     .engine_ready  (alert_ready),
@@ -440,6 +443,7 @@
     .core_done       (core_done),
     .core_rdata      (core_rdata),
     .enable          (enable),
+    .skip            (skip),
     .discard         (discard),
     .idle            (idle),
     .byte_scanned    (stat_byte),
