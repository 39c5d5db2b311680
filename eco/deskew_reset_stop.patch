Deskew: discard the words that a lane held through a stop right after a block or lane reset

diff --git a/rtl/vtie_deskew.sv b/rtl/vtie_deskew.sv
index a487944..0a56782 100644
--- a/rtl/vtie_deskew.sv
+++ b/rtl/vtie_deskew.sv
@@ -71,17 +71,18 @@ module vtie_deskew (
     logic stalled1;
     logic stalled;
     logic restarting;
+    logic waiting;
     logic hunt_only;
 
     assign stalled0 = ~head0_valid & (empty_count0 == EMPTY_LIMIT);
     assign stalled1 = ~head1_valid & (empty_count1 == EMPTY_LIMIT);
     assign stalled = stalled0 | stalled1;
-    assign hunt_only = ~enable | stalled | restarting;
+    assign hunt_only = ~enable | stalled | restarting | waiting;
 
     // Discard the first two words of a lane after a stall. Both were captured before the lane
     // clock stopped: the word in the port register and the word held on the pins. A stall while
-    // the lane discards starts the count again. A lane that has delivered nothing since its
-    // reset has no such words, so its first words are kept.
+    // the lane discards starts the count again. A lane that stalls before its first word after a
+    // reset holds such words as well, because its port register runs from the reset's release.
     typedef enum logic [1:0] {
         FRESH,
         RUNNING,
@@ -96,13 +97,20 @@ module vtie_deskew (
     assign restarting = (restart0 == SKIP_TWO) | (restart0 == SKIP_ONE)
                       | (restart1 == SKIP_TWO) | (restart1 == SKIP_ONE);
 
+    // Hunt until each lane has delivered its first word after a reset, as while a lane is in
+    // reset, since its empty count starts again at the release
+    assign waiting = ((restart0 == FRESH) & ~head0_valid)
+                   | ((restart1 == FRESH) & ~head1_valid);
+
     always_ff @(posedge clk) begin
         if (!rst_n || !head0_rst_n) begin
             restart0 <= FRESH;
         end else begin
             case (restart0)
                 FRESH: begin
-                    if (head0_valid) begin
+                    if (stalled0) begin
+                        restart0 <= SKIP_TWO;
+                    end else if (head0_valid) begin
                         restart0 <= RUNNING;
                     end
                 end
@@ -133,7 +141,9 @@ module vtie_deskew (
         end else begin
             case (restart1)
                 FRESH: begin
-                    if (head1_valid) begin
+                    if (stalled1) begin
+                        restart1 <= SKIP_TWO;
+                    end else if (head1_valid) begin
                         restart1 <= RUNNING;
                     end
                 end
@@ -293,22 +303,24 @@ module vtie_deskew (
         end
     end
 
-    // Count empty cycles of each lane, saturating
+    // Count empty cycles of each lane from its last word or its reset, saturating
     always_ff @(posedge clk) begin
-        if (!rst_n) begin
+        if (!rst_n || !head0_rst_n) begin
             empty_count0 <= '0;
+        end else if (head0_valid) begin
+            empty_count0 <= '0;
+        end else if (empty_count0 != EMPTY_LIMIT) begin
+            empty_count0 <= empty_count0 + 4'd1;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || !head1_rst_n) begin
             empty_count1 <= '0;
-        end else begin
-            if (head0_valid) begin
-                empty_count0 <= '0;
-            end else if (empty_count0 != EMPTY_LIMIT) begin
-                empty_count0 <= empty_count0 + 4'd1;
-            end
-            if (head1_valid) begin
-                empty_count1 <= '0;
-            end else if (empty_count1 != EMPTY_LIMIT) begin
-                empty_count1 <= empty_count1 + 4'd1;
-            end
+        end else if (head1_valid) begin
+            empty_count1 <= '0;
+        end else if (empty_count1 != EMPTY_LIMIT) begin
+            empty_count1 <= empty_count1 + 4'd1;
         end
     end
 
