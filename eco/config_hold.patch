Record decode: keep the offset, guard and step bound of the enabled channel

--- a/rtl/vtie_record_decode.sv
+++ b/rtl/vtie_record_decode.sv
@@ -3,6 +3,7 @@
 module vtie_record_decode (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        cfg_enable,
     input  logic [55:0] cfg_offset,
     input  logic [19:0] cfg_guard,
     input  logic [23:0] cfg_max_step,
@@ -40,14 +41,19 @@
     endfunction
 
     // Register the static configuration at the boundary
+    // The registers keep the last values seen while the channel was enabled, because the
+    // records still in the pipeline after cfg_enable falls must leave with those values while
+    // the inputs may already change.
     logic [55:0] offset;
     logic [19:0] guard;
     logic [23:0] max_step;
 
     always_ff @(posedge clk) begin
-        offset <= cfg_offset;
-        guard <= cfg_guard;
-        max_step <= cfg_max_step;
+        if (cfg_enable) begin
+            offset <= cfg_offset;
+            guard <= cfg_guard;
+            max_step <= cfg_max_step;
+        end
     end
 
     // Field stage: subtract the guard from marker counts
--- a/rtl/vtie_channel.sv
+++ b/rtl/vtie_channel.sv
@@ -237,6 +239,7 @@
     vtie_record_decode u_record_decode (
         .clk            (core_clock),
         .rst_n          (block_rst_n),
+        .cfg_enable     (cfg_enable),
         .cfg_offset     (cfg_offset),
         .cfg_guard      (cfg_guard),
         .cfg_max_step   (cfg_max_step),
