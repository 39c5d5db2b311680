Channel enable: wait until the records of the last enabled period have left the decode

diff --git a/rtl/vtie_channel.sv b/rtl/vtie_channel.sv
index 6dc9950..82df011 100644
--- a/rtl/vtie_channel.sv
+++ b/rtl/vtie_channel.sv
@@ -178,12 +178,23 @@ module vtie_channel #(
     // Hold the deskew unaligned while disabled or while a lane is in reset
     logic enable;
     logic deskew_enable;
+    logic decode_busy;
+    logic config_load;
+
+    // Enable the channel again only once the records of its last enabled period have left the
+    // decode, since they read the configuration registers until then. Keep the condition as a
+    // net of its own, so that the hold multiplexers of the configuration registers can take
+    // cfg_enable at their last gate.
+    (* keep *) logic config_ready;
+
+    assign config_ready = enable | ~decode_busy;
+    assign config_load = cfg_enable & config_ready;
 
     always_ff @(posedge core_clock) begin
         if (!block_rst_n) begin
             enable <= 1'b0;
         end else begin
-            enable <= cfg_enable;
+            enable <= config_load;
         end
     end
 
@@ -239,7 +250,7 @@ module vtie_channel #(
     vtie_record_decode u_record_decode (
         .clk            (core_clock),
         .rst_n          (block_rst_n),
-        .cfg_enable     (cfg_enable),
+        .config_load    (config_load),
         .cfg_offset     (cfg_offset),
         .cfg_guard      (cfg_guard),
         .cfg_max_step   (cfg_max_step),
@@ -254,7 +265,8 @@ module vtie_channel #(
         .rec_valid      (rec_valid),
         .rec_data       (rec_data),
         .stat_aligned   (stat_aligned),
-        .stat_time_error(stat_time_error)
+        .stat_time_error(stat_time_error),
+        .busy           (decode_busy)
     );
 
     // Scan chains are stitched after placement
diff --git a/rtl/vtie_record_decode.sv b/rtl/vtie_record_decode.sv
index 5513900..896e8bd 100644
--- a/rtl/vtie_record_decode.sv
+++ b/rtl/vtie_record_decode.sv
@@ -3,7 +3,7 @@
 module vtie_record_decode (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        cfg_enable,
+    input  logic        config_load,
     input  logic [55:0] cfg_offset,
     input  logic [19:0] cfg_guard,
     input  logic [23:0] cfg_max_step,
@@ -18,7 +18,8 @@ module vtie_record_decode (
     output logic        rec_valid,
     output logic [63:0] rec_data,
     output logic        stat_aligned,
-    output logic        stat_time_error
+    output logic        stat_time_error,
+    output logic        busy
 );
 
     typedef enum logic [1:0] {
@@ -41,15 +42,15 @@ module vtie_record_decode (
     endfunction
 
     // Register the static configuration at the boundary
-    // The registers keep the last values seen while the channel was enabled, because the
-    // records still in the pipeline after cfg_enable falls must leave with those values while
-    // the inputs may already change.
+    // The registers load only while the channel is enabled and the records of an earlier enabled
+    // period have left, because those records read the values until their last stage while the
+    // inputs may already change.
     logic [55:0] offset;
     logic [19:0] guard;
     logic [23:0] max_step;
 
     always_ff @(posedge clk) begin
-        if (cfg_enable) begin
+        if (config_load) begin
             offset <= cfg_offset;
             guard <= cfg_guard;
             max_step <= cfg_max_step;
@@ -377,4 +378,11 @@ module vtie_record_decode (
 
     assign stat_aligned = aligned_delay[2];
 
+    // Flag a record in any stage that still reads the configuration
+    assign busy = pair_edge | pair_marker
+                | field_edge | field_marker
+                | span_edge | span_marker
+                | check_edge | check_marker
+                | spare_valid | emit_valid | sum_valid;
+
 endmodule
