diff -ruN a/model/rpe_model_pkg.sv b/model/rpe_model_pkg.sv
--- a/model/rpe_model_pkg.sv
+++ b/model/rpe_model_pkg.sv
@@ -4,6 +4,7 @@
   localparam int ENGINES = 4;
 
   localparam bit [31:0] ID_VALUE = 32'h5250_4531;
+  localparam bit [31:0] REVISION_VALUE = 32'd1;
 
   // engine table numbers
   localparam int TABLE_ACCEPT = 8;
@@ -134,6 +135,7 @@
 
     // control and comparator registers
     bit          enable;
+    bit [3:0]    skip;
     bit [31:0]   prefix_value[8];
     bit [5:0]    prefix_length[8];
     bit [31:0]   range_word[8];
@@ -159,9 +161,14 @@
     bit          tag_error[ENGINES];
 
     // per packet state kept for the bench
+    // The counted totals leave out the engines that skip held when the packet was taken.
     bit [7:0]    next_tag;
     longint      packets;
     longint      payload_bytes;
+    longint      counted_packets;
+    longint      counted_bytes;
+    longint      engine_packets[ENGINES];
+    longint      engine_bytes[ENGINES];
     string       faults[$];
 
     function new();
@@ -177,6 +184,7 @@
     // what a core reset clears; memories keep their content
     function void core_reset();
       enable = 0;
+      skip = 0;
       foreach (prefix_value[i]) begin
         prefix_value[i] = 0;
         prefix_length[i] = 0;
@@ -187,6 +195,21 @@
       next_tag = 0;
       packets = 0;
       payload_bytes = 0;
+      counted_packets = 0;
+      counted_bytes = 0;
+      foreach (engine_packets[e]) begin
+        engine_packets[e] = 0;
+        engine_bytes[e] = 0;
+      end
+    endfunction
+
+    // an alert's engine is bits 17:16 of its record, for header-only alerts too
+    function bit counted(int engine);
+      return !skip[engine];
+    endfunction
+
+    function bit alert_counted(bit [63:0] record);
+      return counted(record[17:16]);
     endfunction
 
     // a row whose save may or may not have happened before a reset
@@ -225,8 +248,10 @@
     endfunction
 
     function void write_register(bit [19:0] a, bit [31:0] data);
-      if (a == 20'h008)
+      if (a == 20'h008) begin
         enable = data[0];
+        skip = data[7:4];
+      end
       else if (a >= 20'h100 && a < 20'h140) begin
         if (a[2])
           prefix_length[a[5:3]] = data[5:0];
@@ -322,7 +347,8 @@
       case (a)
         20'h000: data = ID_VALUE;
         20'h004: data = {24'd0, 4'(ENGINES), 4'(GROUPS)};
-        20'h008: data = {31'd0, enable};
+        20'h008: data = {24'd0, skip, 3'd0, enable};
+        20'h014: data = REVISION_VALUE;
         20'h00c, 20'h020, 20'h024, 20'h028, 20'h02c, 20'h030, 20'h034: known = 0;
         default: begin
           if (a >= 20'h100 && a < 20'h140)
@@ -523,9 +549,16 @@
       content_alerts.delete();
       packet.tag = next_tag;
       next_tag++;
+      e = packet.flow[1:0];
       packets++;
+      engine_packets[e]++;
       p = parse(packet);
       payload_bytes += p.payload_length;
+      engine_bytes[e] += p.payload_length;
+      if (counted(e)) begin
+        counted_packets++;
+        counted_bytes += p.payload_length;
+      end
       hits = header_hits(p, packet.zone);
       for (int r = 0; r < 256; r++) begin
         if (hits[r]) begin
@@ -536,7 +569,6 @@
       end
 
       // restore
-      e = packet.flow[1:0];
       row = packet.flow[9:2];
       // a packet that read its row ahead of a context clear keeps the row's states
       if (packet.flow_start || !row_valid[e][row] && !(packet.read_ahead && context_known[e][row])) begin
