Partition bench: lane clock stopped at its second or third rising edge after a lane reset or a block reset, before the lane has delivered a word

diff --git a/tb/vtie_channel_tb.sv b/tb/vtie_channel_tb.sv
index 4f7ec47..7692872 100644
--- a/tb/vtie_channel_tb.sv
+++ b/tb/vtie_channel_tb.sv
@@ -15,6 +15,7 @@ module vtie_channel_tb;
     localparam int OP_RANGE = 8;
     localparam int ACT_LANE_RESET = 1;
     localparam int ACT_CLOCK_STOP = 2;
+    localparam int ACT_RESET = 5;
     localparam int ACT_DISABLE = 17;
     localparam int ACT_ENABLE = 18;
     localparam int MAX_SETS = 16;
@@ -410,6 +411,24 @@ module vtie_channel_tb;
                  cfg_offset);
     endtask
 
+    // Block reset with cfg_enable and the configuration kept, started after a lane presents a given word
+    // Wait 1.1 ns after the lane's falling edge before rst_n falls at the next core falling edge. A 16-cycle
+    // reset then rises 14.3 to 15.2 ns after the lane's rising edge, so the lane's edges 7 and 8 after that
+    // word lie at least 0.3 ns from rst_n and from its registered copy, and the edges counted after the
+    // release do not depend on the clock phases.
+    task automatic block_reset(input int mask, input int position, input int cycles);
+        if (mask != 0) begin
+            u_lanes.wait_word(mask[1] ? 1 : 0, position);
+            #1.1;
+        end
+        @(negedge core_clk);
+        rst_n = 1'b0;
+        $display("rst_n low in core cycle %0d for %0d cycles, slot %0d", core_cycle, cycles, slot);
+        repeat (cycles) @(negedge core_clk);
+        rst_n = 1'b1;
+        u_lanes.block_reset_released();
+    endtask
+
     // Channel disabled, and a configuration set applied a given number of core cycles later
     task automatic disable_channel(input int delay, input int set);
         after_fall = '{0, 0};
@@ -478,14 +497,23 @@ module vtie_channel_tb;
             end
             case (int'(line[62:56]))
                 ACT_LANE_RESET: begin
-                    if (line[48]) begin
+                    if (line[49]) begin
+                        u_lanes.lane_reset_at(int'(line[33:32]), int'(line[31:0]), int'(line[47:40]));
+                        $display("lane mask %0d: reset at word %0d for %0d cycles", int'(line[33:32]),
+                                 int'(line[31:0]), int'(line[47:40]));
+                    end else if (line[48]) begin
                         u_lanes.lane_reset_through(int'(line[33:32]), int'(line[31:0]));
                     end else begin
                         u_lanes.lane_reset(int'(line[33:32]), int'(line[31:0]));
                     end
                 end
                 ACT_CLOCK_STOP: begin
-                    if (line[48]) begin
+                    if (line[55:52] != 0) begin
+                        u_lanes.clock_stop_after_reset(int'(line[33:32]), int'(line[31:0]), int'(line[47:40]),
+                                                       int'(line[55:52]));
+                        $display("lane mask %0d: clock stops at word %0d, %0d edges after the reset, for %0d cycles",
+                                 int'(line[33:32]), int'(line[31:0]), int'(line[55:52]), int'(line[47:40]));
+                    end else if (line[48]) begin
                         u_lanes.clock_stop_at(int'(line[33:32]), int'(line[31:0]), int'(line[47:40]));
                         $display("lane mask %0d: clock stops at word %0d for %0d cycles", int'(line[33:32]),
                                  int'(line[31:0]), int'(line[47:40]));
@@ -493,6 +521,7 @@ module vtie_channel_tb;
                         u_lanes.clock_stop(int'(line[33:32]), int'(line[31:0]));
                     end
                 end
+                ACT_RESET: block_reset(int'(line[33:32]), int'(line[31:0]), int'(line[47:40]));
                 ACT_DISABLE: disable_channel(int'(line[55:32]), int'(line[31:0]));
                 ACT_ENABLE: enable_channel();
                 default: fail($sformatf("unknown event action %0d", int'(line[62:56])));
@@ -515,6 +544,9 @@ module vtie_channel_tb;
             $display("depth %0d: %0d records, %0d gaps in the ranges, longest %0d slots", depth[unit],
                      delivered[unit], gaps[unit], longest_gap[unit]);
         end
+        if (u_lanes.misplaced > 0) begin
+            fail($sformatf("%0d lane clock stops not at their edge after the reset", u_lanes.misplaced));
+        end
         if (disables > 0 && changed_total[0] == 0) begin
             fail("no record left after a configuration change, so no offset was checked across one");
         end
diff --git a/tb/vtie_tb_lane_driver.sv b/tb/vtie_tb_lane_driver.sv
index 897e52d..a56e6b0 100644
--- a/tb/vtie_tb_lane_driver.sv
+++ b/tb/vtie_tb_lane_driver.sv
@@ -37,6 +37,11 @@ module vtie_tb_lane_driver (
     int  stop_request [2] = '{0, 0};
     int  stop_position [2] = '{-1, -1};
     int  stop_length [2] = '{0, 0};
+    int  stop_edges [2] = '{0, 0};
+    int  reset_position [2] = '{-1, -1};
+    int  reset_length [2] = '{0, 0};
+    int  release_edges [2] = '{0, 0};
+    int  misplaced = 0;
     bit  in_reset [2] = '{1, 1};
     bit  stopped [2] = '{0, 0};
     bit  running = 0;
@@ -176,6 +181,10 @@ module vtie_tb_lane_driver (
         stop_request = '{0, 0};
         stop_position = '{-1, -1};
         stop_length = '{0, 0};
+        stop_edges = '{0, 0};
+        reset_position = '{-1, -1};
+        reset_length = '{0, 0};
+        release_edges = '{0, 0};
         in_reset = '{1, 1};
         stopped = '{0, 0};
         valid_ns = 0.0;
@@ -219,6 +228,37 @@ module vtie_tb_lane_driver (
         end
     endtask
 
+    // Clock stopped as with clock_stop_at, counted in misplaced unless the lane has had the given number of rising
+    // edges since its last reset release (its own reset, or block_reset_released)
+    task automatic clock_stop_after_reset(input int mask, input int position, input int cycles, input int edges);
+        for (int lane = 0; lane < 2; lane++) begin
+            if (mask[lane]) begin
+                stop_position[lane] = position;
+                stop_length[lane] = cycles;
+                stop_edges[lane] = edges;
+            end
+        end
+    endtask
+
+    // Count rising edges from the release of the block reset, which the sequencer drives
+    task automatic block_reset_released();
+        release_edges = '{0, 0};
+    endtask
+
+    // Reset low for a given number of cycles from the cycle of a given stream position
+    task automatic lane_reset_at(input int mask, input int position, input int cycles);
+        for (int lane = 0; lane < 2; lane++) begin
+            if (mask[lane]) begin
+                reset_position[lane] = position;
+                reset_length[lane] = cycles;
+            end
+        end
+    endtask
+
+    task automatic wait_word(input int lane, input int position);
+        wait (index[lane] >= position);
+    endtask
+
     // Reset held until the write side has discarded the word at a given stream position
     task automatic lane_reset_through(input int mask, input int last_discarded);
         for (int lane = 0; lane < 2; lane++) begin
@@ -337,7 +377,14 @@ module vtie_tb_lane_driver (
                     stop_until = cycle + longint'(stop_request[lane]);
                     stop_request[lane] = 0;
                 end
+                if (reset_position[lane] >= 0 && have_base && cycle - base >= longint'(reset_position[lane])) begin
+                    reset_until = cycle + longint'(reset_length[lane]);
+                    reset_position[lane] = -1;
+                end
                 reset_n = (cycle >= reset_until) ? 1'b1 : 1'b0;
+                if (reset_n && in_reset[lane]) begin
+                    release_edges[lane] = 0;
+                end
                 in_reset[lane] = !reset_n;
 
                 // stream position of this cycle
@@ -351,6 +398,12 @@ module vtie_tb_lane_driver (
                         $error("lane driver: lane %0d reached word %0d before its stop at word %0d", lane, index[lane],
                                stop_position[lane]);
                     end
+                    if (stop_edges[lane] > 0 && release_edges[lane] != stop_edges[lane]) begin
+                        $display("ERROR lane driver: lane %0d stops at word %0d after %0d rising edges since its reset, not %0d",
+                                 lane, stop_position[lane], release_edges[lane], stop_edges[lane]);
+                        misplaced++;
+                    end
+                    stop_edges[lane] = 0;
                     stop_until = cycle + longint'(stop_length[lane]);
                     hold_from = cycle;
                     hold_until = stop_until;
@@ -370,6 +423,9 @@ module vtie_tb_lane_driver (
                 if (epoch != generation) break;
                 level = stopped[lane] ? 1'b0 : 1'b1;
                 drive(lane, level, reset_n, word);
+                if (level) begin
+                    release_edges[lane]++;
+                end
                 cycle++;
             end
         end
diff --git a/tests/cases/channel_reset_stop_ch0.hex b/tests/cases/channel_reset_stop_ch0.hex
new file mode 100644
index 0000000..f11d9c8
--- /dev/null
+++ b/tests/cases/channel_reset_stop_ch0.hex
@@ -0,0 +1,2821 @@
+// generated by tests/gen_cases.py
+2
+1af00003
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+6
+1c000000005
+0
+880000005
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+2
+1100000005
+8
+880000005
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+0
+8
+58a480003
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
+26
diff --git a/tests/cases/channel_reset_stop_setup.hex b/tests/cases/channel_reset_stop_setup.hex
new file mode 100644
index 0000000..be034c0
--- /dev/null
+++ b/tests/cases/channel_reset_stop_setup.hex
@@ -0,0 +1,90 @@
+// generated by tests/gen_cases.py
+01000000fffb6c20fffffff802a10077
+010000010000000000000000002a07ac
+01000002000000000000000006690758
+01000003000000000000000007460651
+02000000000000180000200000000000
+020000000000001c0000400000000000
+0200000000000020000000c800000000
+02000000000000240000007800000000
+0200000000000028ffffffff00000000
+020000000000002c0000600000000000
+0200000000000040789abcde00000000
+02000000000000440000005600000000
+020000000000004c0040000000000000
+02000000000000040000000100000000
+05000000bff0fc2beb0832ed00000a80
+050000010000000000021e8000000a80
+050000020000000000021e8000000a80
+050000030000000000021e8000000a80
+03000000000000320221440100000058
+030000000000003601020c010000004a
+03000000000000d302214101000000f9
+03000000000000d701020c01000000eb
+03000000000001710231400100000198
+030000000000017501020c0100000189
+030000000000021202313d0100000239
+030000000000021601020c010000022a
+03000000000002b202215302000002d8
+03000000000002b601020c02000002ca
+03000000000003530221500200000379
+030000000000035701020c020000036b
+03000000000003f102314f0200000418
+03000000000003f501020c0200000409
+030000000000049202314d02000004b9
+030000000000049601020c02000004aa
+030000000000053202213e0100000558
+0300000000000536050010010000054e
+03000000000005d302213f01000005f9
+03000000000005d705001001000005ef
+03000000000006710231420100000698
+0300000000000675050010010000068d
+03000000000007120231430100000739
+0300000000000716050010010000072e
+03000000000007b202215402000007d8
+03000000000007b605001002000007ce
+03000000000008530221500200000879
+0300000000000857050010020000086f
+03000000000008f102314e0200000918
+03000000000008f5050010020000090d
+030000000000099202315102000009b9
+030000000000099605001002000009ae
+0400000000000100ffffffff00000000
+0400000000000104ffffffff00000000
+0400000000000108ffffffff00000000
+040000000000010cffffffff00000000
+0400000000000110ffffffff00000000
+0400000000000114ffffffff00000000
+0400000000000118ffffffff00000000
+040000000000011cffffffff00000000
+0400000000000120ffffffff00000000
+0400000000000124ffffffff00000000
+0400000000000128ffffffff00000000
+040000000000012cffffffff00000000
+0400000000000130ffffffff00000000
+0400000000000134ffffffff00000000
+0400000000000138ffffffff00000000
+040000000000013cffffffff00000000
+0400000000000140ffffffff00000000
+0400000000000144ffffffff00000000
+0400000000000148ffffffff00000000
+040000000000014cffffffff00000000
+0400000000000150ffffffff00000000
+0400000000000154ffffffff00000000
+0400000000000158ffffffff00000000
+0800000100000032000000ae000000a9
+08000002000000d30000014e00000149
+0800000300000171000001ee000001e9
+08000004000002120000028e00000289
+08000005000002b20000035600000351
+0800000600000353000003f6000003f1
+08000007000003f10000046e00000469
+08000008000004920000050e00000509
+0800000900000536000005ae000005a9
+0800000a000005d70000064e00000649
+0800000b00000675000006ee000006e9
+0800000c000007160000078e00000789
+0800000d000007b60000085600000851
+0800000e00000857000008f6000008f1
+0800000f000008f50000096e00000969
+080000100000099600000a3600000a31
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index b3873ec..4c0b545 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1065,6 +1065,44 @@ def lane_backlog_hold(scenario, channel, align, runs, stop, before, edge):
     return hunt, realign
 
 
+def reset_stop(scenario, channel, lane, align, form, edges, before, block=False):
+    """Lane reset or block reset, after which the lane has a given number of rising edges before its clock stops
+    with an ALIGN on its pins or in its port register. The clock restarts before slots ahead of the other lane's
+    word of the first ALIGN pair at least 60 slots on.
+
+    A lane reset is low for 12 lane cycles. A block reset is low for 16 core cycles and starts at the lane's word
+    8 + edges ahead of the stop, so that it is released between the lane's edges 7 and 8 after that word. Returns
+    the slot where the reset starts and the ALIGN slot where the model realigns.
+    """
+    plan = scenario.plans[channel]
+    lead = plan.skew if lane == 0 else -plan.skew
+    held = align if form == "pins" else align + 1
+    following = min(slot for slot in plan.aligns if slot + lead - before - held >= 60)
+    restart = following + lead - before
+    cycles = restart - held - 1
+    if before < 3 or cycles > 255:
+        raise ValueError(f"{scenario.name}: lane {lane} of channel {channel} cannot restart {before} slots before the "
+                         f"ALIGN of slot {following}")
+
+    # Arm the stop ahead of the reset, and check the edges from the release to it
+    if block:
+        anchor = held - 8 - edges
+        scenario.event(channel, anchor - 28, ACT_CLOCK_STOP, edges << 20 | 1 << 16 | cycles << 8 | 1 << lane, held)
+        scenario.event(channel, anchor - 24, ACT_RESET, 16 << 8 | 1 << lane, anchor)
+    else:
+        anchor = held - edges - 12
+        scenario.event(channel, anchor - 24, ACT_CLOCK_STOP, edges << 20 | 1 << 16 | cycles << 8 | 1 << lane, held)
+        scenario.event(channel, anchor - 20, ACT_LANE_RESET, 1 << 17 | 12 << 8 | 1 << lane, anchor)
+
+    # The model hunts from the reset to the ALIGN pair that the restarted lane must reach. After two edges the
+    # port register holds the word that the lane skips at the end of its reset, so the two words discarded after
+    # the restart are the one held on the pins and the first current one.
+    discarded = restart + 1 if edges == 2 else restart
+    _, entry = stopped_lane(anchor - 1, discarded, plan.aligns, lead)
+    plan.unaligns.append((anchor, entry[1]))
+    return anchor, anchor + entry[1]
+
+
 def lane_reset_to_align(scenario, channel, lane, align, words):
     """Lane reset released so that the ALIGN of slot align is the lane's first word (words 1) or a later one.
 
@@ -2731,6 +2769,63 @@ def case_channel_restart_minus():
     return restart_case("channel_restart_minus", -8, 35)
 
 
+def case_channel_reset_stop():
+    """Partition case: one channel, a lane reset or a block reset after which one lane clock stops at its second or
+    third rising edge with an ALIGN on its pins or in its port register, before the lane has delivered a word, and
+    restarts 3 to 9 slots before the other lane's next ALIGN, on each lane, every word unique to its slot."""
+    config = base_config(gap=0xFFFFFFFF, trigger_enable=0, offset=[0x0056_789A_BCDE, 0, 0, 0],
+                         enable=[True, False, False, False])
+    config.max_step[0] = 0x400000
+    skew = -8
+    period = 40
+    trials = [(block, lane, edges, form) for block in (False, True) for lane in (0, 1) for edges in (2, 3)
+              for form in ("pins", "register")]
+    length = 48 + 4 * period * len(trials) + 80
+    scenario = Scenario("channel_reset_stop", config, length, seed=36)
+    scenario.lanes(0, -300, skew)
+    scenario.only_channel = True
+    step = (1 << 32) + (1 << 28)
+    first_edge = 0x38_0000_0000
+    key0 = first_edge - 2 * step
+    key0 -= key0 % SAMPLE
+    plan = scenario.plans[0]
+    plan.aligns = {0} | set(range(48, length - 40, period))
+    last_edge = first_edge
+    for slot in range(length):
+        if slot in plan.aligns:
+            continue
+        if slot < 32:
+            plan.overrides[slot] = ("idle", (key0 >> 12) & COUNT_MASK)
+        elif slot >= length - 40:
+            final = ((last_edge + 2 * step) >> 12) + (slot - length + 40) * SAMPLES_PER_SLOT
+            plan.overrides[slot] = ("idle", final & COUNT_MASK)
+        else:
+            last_edge = first_edge + (slot - 32) * step
+            plan.overrides[slot] = ("edge", last_edge & TIME_MASK, slot & 1)
+
+    # One trial every four ALIGN periods. Lane 1 leads by 8 words, so unless it restarts 8 or 9 slots before the
+    # other lane's ALIGN, its own ALIGN of that pair is lost and the channel realigns one period later.
+    befores = [3, 5, 7, 9, 4, 6, 8, 9, 9, 7, 5, 3, 3, 6, 9, 5]
+    aligns = sorted(slot for slot in plan.aligns if slot >= 48)
+    windows = []
+    for number, (block, lane, edges, form) in enumerate(trials):
+        windows.append(reset_stop(scenario, 0, lane, aligns[1 + 4 * number], form, edges, befores[number], block))
+
+    # The model resumes at the first edge after each ALIGN pair. A reset may lose the records of the 24 slots
+    # before it, which the buffers and the decode hold.
+    def settle():
+        sources = sorted(source for _, source in scenario.records[0][0] if source is not None)
+        for anchor, realign in windows:
+            resume = min(source for source in sources if source >= anchor)
+            if resume != realign + 1:
+                raise AssertionError(f"channel_reset_stop: the model resumes at slot {resume}, not after slot "
+                                     f"{realign}")
+            scenario.ranges.append((anchor - 24, realign + 6, resume))
+        print(f"channel_reset_stop: {len(trials)} trials, each realigning on the ALIGN pair after its restart")
+    scenario.hooks.append(settle)
+    return scenario
+
+
 def case_channel_config():
     """Partition case: cfg_enable falls with records and markers in the decode, and the offset, guard and
     MAX_STEP change 1 to 8 core cycles later, alternating between two sets."""
@@ -2811,7 +2906,7 @@ def case_channel_minus():
 
 SCENARIOS = [case_workload, case_merge, case_trigger, case_align, case_resets, case_counters, case_frontend,
              case_wrap, case_errors, case_lanestop, case_table, case_corners, case_channel_plus, case_channel_minus,
-             case_channel_config, case_channel_restart_plus, case_channel_restart_minus,
+             case_channel_config, case_channel_restart_plus, case_channel_restart_minus, case_channel_reset_stop,
              case_burst_last_beat, case_rejoin_order, case_rejoin_drain, case_single_lane_align, case_lane_restart,
              case_lane_restart_mirror]
 
diff --git a/tests/run_channel_bench.py b/tests/run_channel_bench.py
index e365e6a..b6fb29a 100755
--- a/tests/run_channel_bench.py
+++ b/tests/run_channel_bench.py
@@ -9,7 +9,8 @@ import sys
 # This file runs from the patched copy in build/eco, and the bench reads its cases relative to the project root
 COPY = pathlib.Path(__file__).resolve().parent.parent
 ROOT = COPY.parent.parent
-CASES = ["channel_plus", "channel_minus", "channel_config", "channel_restart_plus", "channel_restart_minus"]
+CASES = ["channel_plus", "channel_minus", "channel_config", "channel_restart_plus", "channel_restart_minus",
+         "channel_reset_stop"]
 SOURCES = ["tb/vtie_channel_tb.sv", "tb/vtie_tb_lane_driver.sv"]
 PERIOD_NS = 0.8889
 
