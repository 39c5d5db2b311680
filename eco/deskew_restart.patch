Deskew: discard the two words that a stopped lane held through the stop

--- a/rtl/vtie_deskew.sv
+++ b/rtl/vtie_deskew.sv
@@ -4,6 +4,8 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        enable,
+    input  logic        head0_rst_n,
+    input  logic        head1_rst_n,
     input  logic        head0_valid,
     input  logic [32:0] head0_word,
     output logic        pop0,
@@ -65,12 +67,96 @@
     // Treat a lane that stays empty for 16 cycles like a lane in reset until it
     // delivers again. Hunting then drains the other lane, so that both heads come
     // back at the link skew and a held ALIGN is never paired across the gap.
+    logic stalled0;
+    logic stalled1;
     logic stalled;
+    logic restarting;
     logic hunt_only;
 
-    assign stalled = (~head0_valid & (empty_count0 == EMPTY_LIMIT))
-                   | (~head1_valid & (empty_count1 == EMPTY_LIMIT));
-    assign hunt_only = ~enable | stalled;
+    assign stalled0 = ~head0_valid & (empty_count0 == EMPTY_LIMIT);
+    assign stalled1 = ~head1_valid & (empty_count1 == EMPTY_LIMIT);
+    assign stalled = stalled0 | stalled1;
+    assign hunt_only = ~enable | stalled | restarting;
+
+    // Discard the first two words of a lane after a stall. Both were captured before the lane
+    // clock stopped: the word in the port register and the word held on the pins. A stall while
+    // the lane discards starts the count again. A lane that has delivered nothing since its
+    // reset has no such words, so its first words are kept.
+    typedef enum logic [1:0] {
+        FRESH,
+        RUNNING,
+        SKIP_TWO,
+        SKIP_ONE
+    } restart_t;
+
+    // Keep the two-bit encoding, so that the ECO adds two flops a lane
+    (* fsm_encoding = "none" *) restart_t restart0;
+    (* fsm_encoding = "none" *) restart_t restart1;
+
+    assign restarting = (restart0 == SKIP_TWO) | (restart0 == SKIP_ONE)
+                      | (restart1 == SKIP_TWO) | (restart1 == SKIP_ONE);
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || !head0_rst_n) begin
+            restart0 <= FRESH;
+        end else begin
+            case (restart0)
+                FRESH: begin
+                    if (head0_valid) begin
+                        restart0 <= RUNNING;
+                    end
+                end
+                RUNNING: begin
+                    if (stalled0) begin
+                        restart0 <= SKIP_TWO;
+                    end
+                end
+                SKIP_TWO: begin
+                    if (pop0) begin
+                        restart0 <= SKIP_ONE;
+                    end
+                end
+                SKIP_ONE: begin
+                    if (stalled0) begin
+                        restart0 <= SKIP_TWO;
+                    end else if (pop0) begin
+                        restart0 <= RUNNING;
+                    end
+                end
+            endcase
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || !head1_rst_n) begin
+            restart1 <= FRESH;
+        end else begin
+            case (restart1)
+                FRESH: begin
+                    if (head1_valid) begin
+                        restart1 <= RUNNING;
+                    end
+                end
+                RUNNING: begin
+                    if (stalled1) begin
+                        restart1 <= SKIP_TWO;
+                    end
+                end
+                SKIP_TWO: begin
+                    if (pop1) begin
+                        restart1 <= SKIP_ONE;
+                    end
+                end
+                SKIP_ONE: begin
+                    if (stalled1) begin
+                        restart1 <= SKIP_TWO;
+                    end else if (pop1) begin
+                        restart1 <= RUNNING;
+                    end
+                end
+            endcase
+        end
+    end
 
     // Select pops and the next state
     always_comb begin
--- a/rtl/vtie_channel.sv
+++ b/rtl/vtie_channel.sv
@@ -202,6 +202,8 @@
         .clk        (core_clock),
         .rst_n      (block_rst_n),
         .enable     (deskew_enable),
+        .head0_rst_n(lane0_read_rst_n),
+        .head1_rst_n(lane1_read_rst_n),
         .head0_valid(lane0_head_valid),
         .head0_word (lane0_head),
         .pop0       (lane0_pop),
