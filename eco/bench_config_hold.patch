Partition bench: offset, guard and MAX_STEP changed 1 to 8 core cycles after cfg_enable falls

diff --git a/tb/vtie_channel_tb.sv b/tb/vtie_channel_tb.sv
index d5c6fe9..3f088e8 100644
--- a/tb/vtie_channel_tb.sv
+++ b/tb/vtie_channel_tb.sv
@@ -14,6 +14,9 @@ module vtie_channel_tb;
     localparam int OP_LANE = 1;
     localparam int OP_RANGE = 8;
     localparam int ACT_LANE_RESET = 1;
+    localparam int ACT_DISABLE = 17;
+    localparam int ACT_ENABLE = 18;
+    localparam int MAX_SETS = 16;
 
     localparam logic [15:0] OFFSET_LO = 16'h040;
     localparam logic [15:0] OFFSET_HI = 16'h044;
@@ -70,6 +73,17 @@ module vtie_channel_tb;
     logic [19:0] cfg_guard = '0;
     logic [23:0] cfg_max_step = 24'd1024;
 
+    // Offset and guard in force while the channel was last enabled, as the ports held them
+    logic [55:0] enabled_offset = '0;
+    logic [19:0] enabled_guard = '0;
+
+    always @(posedge core_clk) begin
+        if (cfg_enable) begin
+            enabled_offset <= cfg_offset;
+            enabled_guard <= cfg_guard;
+        end
+    end
+
     // Partitions at both depth limits on the same lanes
     logic        rec_valid [INSTANCES];
     logic [63:0] rec_data [INSTANCES];
@@ -145,8 +159,13 @@ module vtie_channel_tb;
     int           printed = 0;
     int           range_first [MAX_RANGES];
     int           range_end [MAX_RANGES];
+    int           range_resume [MAX_RANGES];
     int           range_count = 0;
     int           slot_of [logic [55:0]];
+    bit           marker_sent [logic [43:0]];
+    logic [55:0]  set_offset [MAX_SETS];
+    logic [19:0]  set_guard [MAX_SETS];
+    logic [23:0]  set_max_step [MAX_SETS];
     bit           edge_slot [MAX_SLOTS];
     bit           resume_slot [MAX_SLOTS];
     int           last_edge = -1;
@@ -159,10 +178,12 @@ module vtie_channel_tb;
         printed++;
     endfunction
 
-    // Sent words give the record of every slot; an ALIGN pair marks the next slot as a place to resume
+    // Sent words give the record of every slot; the first edge after an ALIGN pair is a place to resume
     task automatic index_stream();
         logic [32:0] high;
         logic [32:0] low;
+        bit after_align;
+        after_align = 0;
         for (int position = 0; position < u_lanes.length(); position++) begin
             high = u_lanes.words[0][position];
             low = u_lanes.words[1][position];
@@ -173,10 +194,24 @@ module vtie_channel_tb;
                 edge_slot[position] = 1;
                 last_edge = position;
             end
-            if (position > 0 && u_lanes.words[0][position - 1][32] && u_lanes.words[0][position - 1][31:24] == 8'hBC) begin
-                resume_slot[position] = 1;
+            if (high[32] && low[32] && high[31:24] == 8'h1C && low[31:24] == 8'h1C) begin
+                marker_sent[{high[23:0], low[19:0]}] = 1;
+            end
+            if (edge_slot[position]) begin
+                resume_slot[position] = after_align;
+                after_align = 0;
+            end
+            if (high[32] && high[31:24] == 8'hBC) begin
+                after_align = 1;
             end
         end
+
+        // markers that the front end goes on sending after the stream
+        for (int position = u_lanes.length(); position < u_lanes.length() + 1024; position++) begin
+            high = u_lanes.word_at(0, position);
+            low = u_lanes.word_at(1, position);
+            marker_sent[{high[23:0], low[19:0]}] = 1;
+        end
     endtask
 
     function automatic int range_of(input int position);
@@ -208,21 +243,37 @@ module vtie_channel_tb;
 
     function automatic void check_record(input int unit, input logic [63:0] data);
         logic [55:0] time_value;
+        logic [43:0] count;
         int position;
         int first_range;
         int last_range;
         if (data[62:57] != 6'h0) begin
             fail($sformatf("depth %0d: record %016h has reserved bits set", depth[unit], data));
         end
+        time_value = data[55:0] - enabled_offset;
+
+        // markers: a sent count less the guard
         if (data[63]) begin
             if (data[56]) begin
                 fail($sformatf("depth %0d: marker %016h has a polarity", depth[unit], data));
             end
+            count = time_value[55:12] + 44'(enabled_guard);
+            if (time_value[11:0] != 12'h0 || !marker_sent.exists(count)) begin
+                fail($sformatf("depth %0d: marker %016h is no count sent, with offset %014h and guard %05h",
+                               depth[unit], data, enabled_offset, enabled_guard));
+            end
             return;
         end
-        time_value = data[55:0] - cfg_offset;
+
+        // edges: the time of one slot plus the offset of the enabled channel
         if (!slot_of.exists(time_value)) begin
-            fail($sformatf("depth %0d: record %016h was never sent (spliced from two slots?)", depth[unit], data));
+            if (cfg_offset != enabled_offset && slot_of.exists(data[55:0] - cfg_offset)) begin
+                fail($sformatf("depth %0d: record %016h carries offset %014h, written while disabled, not %014h",
+                               depth[unit], data, cfg_offset, enabled_offset));
+            end else begin
+                fail($sformatf("depth %0d: record %016h was never sent with offset %014h (spliced, or offset torn)",
+                               depth[unit], data, enabled_offset));
+            end
             return;
         end
         position = slot_of[time_value];
@@ -251,7 +302,7 @@ module vtie_channel_tb;
             longest_gap[unit] = position - next_edge[unit];
         end
         if (first_range < 0 || first_range != last_range || range_of(position) != first_range) begin
-            fail($sformatf("depth %0d: records of slots %0d to %0d lost outside a lane reset, or realigned too late (range %0d..%0d)",
+            fail($sformatf("depth %0d: records of slots %0d to %0d lost outside a lane reset or disable, or realigned too late (range %0d..%0d)",
                            depth[unit], next_edge[unit], position - 1,
                            first_range < 0 ? -1 : range_first[first_range], first_range < 0 ? -1 : range_end[first_range]));
         end else if (range_used[unit][first_range]) begin
@@ -259,6 +310,9 @@ module vtie_channel_tb;
                            range_first[first_range], range_end[first_range]));
         end else if (!resume_slot[position]) begin
             fail($sformatf("depth %0d: resumed at slot %0d, which does not follow an ALIGN", depth[unit], position));
+        end else if (range_resume[first_range] != 0 && position != range_resume[first_range]) begin
+            fail($sformatf("depth %0d: resumed at slot %0d, not at slot %0d after the next ALIGN pair", depth[unit],
+                           position, range_resume[first_range]));
         end
         if (first_range >= 0) begin
             range_used[unit][first_range] = 1;
@@ -266,11 +320,26 @@ module vtie_channel_tb;
         next_edge[unit] = following_edge(position);
     endfunction
 
+    // Records and markers that leave after cfg_enable falls, and after the configuration changes
+    longint fall_cycle = -1;
+    longint change_cycle = -1;
+    int     disables = 0;
+    int     after_fall [INSTANCES] = '{0, 0};
+    int     after_change [INSTANCES] = '{0, 0};
+    int     changed_total [INSTANCES] = '{0, 0};
+
     always @(negedge core_clk) begin
         if (checking) begin
             for (int unit = 0; unit < INSTANCES; unit++) begin
                 if (rec_valid[unit] === 1'b1) begin
                     check_record(unit, rec_data[unit]);
+                    if (fall_cycle >= 0 && core_cycle > fall_cycle) begin
+                        after_fall[unit]++;
+                    end
+                    if (change_cycle >= 0 && core_cycle > change_cycle) begin
+                        after_change[unit]++;
+                        changed_total[unit]++;
+                    end
                 end
                 if (stat_crc_error[unit] !== 2'b00) begin
                     fail($sformatf("depth %0d: CRC error %b", depth[unit], stat_crc_error[unit]));
@@ -287,10 +356,16 @@ module vtie_channel_tb;
         logic [127:0] none;
         logic [127:0] line;
         int operation;
+        int set;
         none = '1;
         foreach (setup[index]) begin
             setup[index] = none;
         end
+        foreach (set_offset[index]) begin
+            set_offset[index] = '0;
+            set_guard[index] = '0;
+            set_max_step[index] = 24'd1024;
+        end
         $readmemh({CASES, test_name, "_setup.hex"}, setup);
         while (setup_count < MAX_SETUP && setup[setup_count] != none) begin
             setup_count++;
@@ -308,26 +383,62 @@ module vtie_channel_tb;
                     fail("lane stream does not decode as the generator wrote it");
                 end
             end
-            if (operation == OP_WRITE) begin
+            // configuration sets: set 0 at the start, the others for the events
+            if (operation == OP_WRITE && int'(line[119:96]) < MAX_SETS) begin
+                set = int'(line[119:96]);
                 case (line[95:64])
-                    OFFSET_LO: cfg_offset[31:0] = line[63:32];
-                    OFFSET_HI: cfg_offset[55:32] = line[55:32];
-                    GUARD: cfg_guard = line[51:32];
-                    MAX_STEP: cfg_max_step = line[55:32];
+                    OFFSET_LO: set_offset[set][31:0] = line[63:32];
+                    OFFSET_HI: set_offset[set][55:32] = line[55:32];
+                    GUARD: set_guard[set] = line[51:32];
+                    MAX_STEP: set_max_step[set] = line[55:32];
                     default: ;
                 endcase
             end
             if (operation == OP_RANGE && range_count < MAX_RANGES) begin
                 range_first[range_count] = int'(line[95:64]);
                 range_end[range_count] = int'(line[63:32]);
+                range_resume[range_count] = int'(line[31:0]);
                 range_count++;
             end
         end
+        cfg_offset = set_offset[0];
+        cfg_guard = set_guard[0];
+        cfg_max_step = set_max_step[0];
         index_stream();
-        $display("case %s: %0d slots, %0d lane resets, offset %014h", test_name, u_lanes.length(), range_count,
+        $display("case %s: %0d slots, %0d ranges, offset %014h", test_name, u_lanes.length(), range_count,
                  cfg_offset);
     endtask
 
+    // Channel disabled, and a configuration set applied a given number of core cycles later
+    task automatic disable_channel(input int delay, input int set);
+        after_fall = '{0, 0};
+        after_change = '{0, 0};
+        change_cycle = -1;
+        cfg_enable = 1'b0;
+        fall_cycle = core_cycle;
+        disables++;
+        repeat (delay) @(negedge core_clk);
+        cfg_offset = set_offset[set];
+        cfg_guard = set_guard[set];
+        cfg_max_step = set_max_step[set];
+        change_cycle = core_cycle;
+        $display("cfg_enable low in core cycle %0d, set %0d (offset %014h, guard %05h, MAX_STEP %06h) from core cycle %0d",
+                 fall_cycle, set, cfg_offset, cfg_guard, cfg_max_step, change_cycle);
+    endtask
+
+    task automatic enable_channel();
+        for (int unit = 0; unit < INSTANCES; unit++) begin
+            if (after_fall[unit] == 0) begin
+                fail($sformatf("depth %0d: nothing left after cfg_enable fell", depth[unit]));
+            end
+        end
+        $display("  %0d records and markers left after the fall, %0d after the change", after_fall[0],
+                 after_change[0]);
+        fall_cycle = -1;
+        change_cycle = -1;
+        cfg_enable = 1'b1;
+    endtask
+
     initial begin
         real limit_ns;
         logic [127:0] line;
@@ -355,15 +466,21 @@ module vtie_channel_tb;
         checking = 1;
         u_lanes.start();
 
-        // lane resets at their slots
+        // lane resets and configuration changes at their slots
         for (int index = 0; index < setup_count; index++) begin
             line = setup[index];
-            if (int'(line[127:120]) == OP_EVENT && int'(line[62:56]) == ACT_LANE_RESET) begin
-                while (slot < int'(line[95:64])) begin
-                    @(negedge core_clk);
-                end
-                u_lanes.lane_reset(int'(line[33:32]), int'(line[31:0]));
+            if (int'(line[127:120]) != OP_EVENT) begin
+                continue;
+            end
+            while (slot < int'(line[95:64])) begin
+                @(negedge core_clk);
             end
+            case (int'(line[62:56]))
+                ACT_LANE_RESET: u_lanes.lane_reset(int'(line[33:32]), int'(line[31:0]));
+                ACT_DISABLE: disable_channel(int'(line[55:32]), int'(line[31:0]));
+                ACT_ENABLE: enable_channel();
+                default: fail($sformatf("unknown event action %0d", int'(line[62:56])));
+            endcase
         end
         while (!u_lanes.done()) begin
             @(negedge core_clk);
@@ -379,9 +496,12 @@ module vtie_channel_tb;
             if (stat_aligned[unit] !== 1'b1) begin
                 fail($sformatf("depth %0d: not aligned at the end", depth[unit]));
             end
-            $display("depth %0d: %0d records, %0d gaps after lane resets, longest %0d slots", depth[unit],
+            $display("depth %0d: %0d records, %0d gaps in the ranges, longest %0d slots", depth[unit],
                      delivered[unit], gaps[unit], longest_gap[unit]);
         end
+        if (disables > 0 && changed_total[0] == 0) begin
+            fail("no record left after a configuration change, so no offset was checked across one");
+        end
         $display("%s: %0d errors", test_name, errors);
         if (errors == 0) begin
             $display("BENCH PASS");
diff --git a/tests/cases/channel_config_ch0.hex b/tests/cases/channel_config_ch0.hex
new file mode 100644
index 0000000..6406b66
--- /dev/null
+++ b/tests/cases/channel_config_ch0.hex
@@ -0,0 +1,975 @@
+// generated by tests/gen_cases.py
+2
+12f00003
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
+13bc0003
+14880000005
+8
+880000005
+0
+15540003
+1100000005
+0
+880000005
+8
+16ec0003
+1100000005
+8
+880000005
+0
+18840003
+1100000005
+0
+880000005
+8
+1a1c0003
+1100000005
+8
+880000005
+0
+1bb40003
+2
+1980000005
+8
+1d4c0003
+1100000005
+8
+880000005
+0
+1ee40003
+1100000005
+0
+880000005
+8
+207c0003
+1100000005
+8
+880000005
+0
+22140003
+1100000005
+0
+880000005
+8
+23ac0003
+1100000005
+8
+880000005
+0
+25440003
+1100000005
+0
+880000005
+8
+26dc0003
+1100000005
+8
+880000005
+0
+28740003
+1100000005
+0
+880000005
+8
+2a0c0003
+1100000005
+8
+880000005
+0
+2ba40003
+1100000005
+0
+880000005
+8
+2
+1100000005
+8
+880000005
+0
+2ed40003
+1100000005
+0
+880000005
+8
+306c0003
+1100000005
+8
+880000005
+0
+32040003
+1100000005
+0
+880000005
+8
+339c0003
+1100000005
+8
+880000005
+0
+35340003
+1100000005
+0
+880000005
+8
+36cc0003
+1100000005
+8
+880000005
+0
+38640003
+1100000005
+0
+880000005
+8
+39fc0003
+1100000005
+8
+880000005
+0
+3b940003
+1100000005
+0
+880000005
+8
+3d2c0003
+1100000005
+8
+2
+3ec40003
+1980000005
+0
+880000005
+8
+405c0003
+1100000005
+8
+880000005
+0
+41f40003
+1100000005
+0
+880000005
+8
+438c0003
+1100000005
+8
+880000005
+0
+45240003
+1100000005
+0
+880000005
+8
+46bc0003
+1100000005
+8
+880000005
+0
+48540003
+1100000005
+0
+880000005
+8
+49ec0003
+1100000005
+8
+880000005
+0
+4b840003
+1100000005
+0
+880000005
+8
+4d1c0003
+1100000005
+8
+880000005
+0
+4eb40003
+2
+1980000005
+8
+504c0003
+1100000005
+8
+880000005
+0
+51e40003
+1100000005
+0
+880000005
+8
+537c0003
+1100000005
+8
+880000005
+0
+55140003
+1100000005
+0
+880000005
+8
+56ac0003
+1100000005
+8
+880000005
+0
+58440003
+1100000005
+0
+880000005
+8
+59dc0003
+1100000005
+8
+880000005
+0
+5b740003
+1100000005
+0
+880000005
+8
+5d0c0003
+1100000005
+8
+880000005
+0
+5ea40003
+1100000005
+0
+880000005
+8
+2
+1100000005
+8
+880000005
+0
+61d40003
+1100000005
+0
+880000005
+8
+636c0003
+1100000005
+8
+880000005
+0
+65040003
+1100000005
+0
+880000005
+8
+669c0003
+1100000005
+8
+880000005
+0
+68340003
+1100000005
+0
+880000005
+8
+69cc0003
+1100000005
+8
+880000005
+0
+6b640003
+1100000005
+0
+880000005
+8
+6cfc0003
+1100000005
+8
+880000005
+0
+6e940003
+1100000005
+0
+880000005
+8
+702c0003
+1100000005
+8
+2
+71c40003
+1980000005
+0
+880000005
+8
+735c0003
+1100000005
+8
+880000005
+0
+74f40003
+1100000005
+0
+880000005
+8
+768c0003
+1100000005
+8
+880000005
+0
+78240003
+1100000005
+0
+880000005
+8
+79bc0003
+1100000005
+8
+880000005
+0
+7b540003
+1100000005
+0
+880000005
+8
+7cec0003
+1100000005
+8
+880000005
+0
+7e840003
+1100000005
+0
+880000005
+8
+801c0003
+1100000005
+8
+880000005
+0
+81b40003
+2
+1980000005
+8
+834c0003
+1100000005
+8
+880000005
+0
+84e40003
+1100000005
+0
+880000005
+8
+867c0003
+1100000005
+8
+880000005
+0
+88140003
+1100000005
+0
+880000005
+8
+89ac0003
+1100000005
+8
+880000005
+0
+8b440003
+1100000005
+0
+880000005
+8
+8cdc0003
+1100000005
+8
+880000005
+0
+8e740003
+1100000005
+0
+880000005
+8
+900c0003
+1100000005
+8
+880000005
+0
+91a40003
+1100000005
+0
+880000005
+8
+2
+1100000005
+8
+880000005
+0
+94d40003
+1100000005
+0
+880000005
+8
+966c0003
+1100000005
+8
+880000005
+0
+98040003
+1100000005
+0
+880000005
+8
+999c0003
+1100000005
+8
+880000005
+0
+9b340003
+1100000005
+0
+880000005
+8
+9ccc0003
+1100000005
+8
+880000005
+0
+9e640003
+1100000005
+0
+880000005
+8
+9ffc0003
+1100000005
+8
+880000005
+0
+a1940003
+1100000005
+0
+880000005
+8
+a32c0003
+1100000005
+8
+2
+a4c40003
+1980000005
+0
+880000005
+8
+a65c0003
+1100000005
+8
+880000005
+0
+a7f40003
+1100000005
+0
+880000005
+8
+a98c0003
+1100000005
+8
+880000005
+0
+ab240003
+1100000005
+0
+880000005
+8
+acbc0003
+1100000005
+8
+880000005
+0
+ae540003
+1100000005
+0
+880000005
+8
+afec0003
+1100000005
+8
+880000005
+0
+b1840003
+1100000005
+0
+880000005
+8
+b31c0003
+1100000005
+8
+880000005
+0
+b4b40003
+2
+1980000005
+8
+b64c0003
+1100000005
+8
+880000005
+0
+b7e40003
+1100000005
+0
+880000005
+8
+b97c0003
+1100000005
+8
+880000005
+0
+bb140003
+1100000005
+0
+880000005
+8
+bcac0003
+1100000005
+8
+880000005
+0
+be440003
+1100000005
+0
+880000005
+8
+bfdc0003
+1100000005
+8
+880000005
+0
+c1740003
+1100000005
+0
+880000005
+8
+c30c0003
+1100000005
+8
+880000005
+0
+c4a40003
+1100000005
+0
+880000005
+8
+2
+1100000005
+8
+880000005
+0
+c7d40003
+1100000005
+0
+880000005
+8
+c96c0003
+1100000005
+8
+880000005
+0
+cb040003
+1100000005
+0
+880000005
+8
+cc9c0003
+1100000005
+8
+880000005
+0
+ce340003
+1100000005
+0
+880000005
+8
+cfcc0003
+1100000005
+8
+880000005
+0
+d1640003
+1100000005
+0
+880000005
+8
+d2fc0003
+1100000005
+8
+880000005
+0
+d4940003
+1100000005
+0
+880000005
+8
+d62c0003
+1100000005
+8
+2
+d7c40003
+1980000005
+0
+880000005
+8
+d95c0003
+1100000005
+8
+880000005
+0
+daf40003
+1100000005
+0
+880000005
+8
+dc8c0003
+1100000005
+8
+880000005
+0
+de240003
+1100000005
+0
+880000005
+8
+dfbc0003
+1100000005
+8
+880000005
+0
+e1540003
+1100000005
+0
+880000005
+8
+e2ec0003
+1100000005
+8
+880000005
+0
+e4840003
+1100000005
+0
+880000005
+8
+e61c0003
+1100000005
+8
+880000005
+0
+e7b40003
+2
+1980000005
+8
+e94c0003
+1100000005
+8
+880000005
+0
+eae40003
+1100000005
+0
+880000005
+8
+ec7c0003
+1100000005
+8
+880000005
+0
+ee140003
+1100000005
+0
+880000005
+8
+efac0003
+1100000005
+8
+880000005
+0
+f1440003
+1100000005
+0
+880000005
+8
+f2dc0003
+1100000005
+8
+880000005
+0
+f4740003
+1100000005
+0
+880000005
+8
+f60c0003
+1100000005
+8
+880000005
+0
+f7a40003
+1100000005
+0
+880000005
+8
+2
+1100000005
+8
+880000005
+0
+fad40003
+1100000005
+0
+880000005
+8
+fc6c0003
+1100000005
+8
+880000005
+0
+fe040003
+1100000005
+0
+880000005
+8
+ff9c0003
+1100000005
+8
+880000005
+0
+101340003
+1100000005
+0
+880000005
+8
+102cc0003
+1100000005
+8
+880000005
+0
+104640003
+1100000005
+0
+880000005
+8
+105fc0003
+1100000005
+8
+880000005
+0
+107940003
+1100000005
+0
+880000005
+8
+1092c0003
+1100000005
+8
+2
+10ac40003
+1980000005
+0
+880000005
+8
+10c5c0003
+1100000005
+8
+880000005
+0
+10df40003
+1100000005
+0
+880000005
+8
+10f8c0003
+1100000005
+8
+880000005
+0
+111240003
+1100000005
+0
+880000005
+8
+112bc0003
+1100000005
+8
+880000005
+0
+114540003
+1100000005
+0
+880000005
+8
+115ec0003
+1100000005
+8
+880000005
+0
+117840003
+1100000005
+0
+880000005
+8
+1191c0003
+1100000005
+8
+880000005
+0
+11ab40003
+2
+1980000005
+8
+11c4c0003
+1100000005
+8
+880000005
+0
+11de40003
+1100000005
+0
+880000005
+8
+11f7c0003
+1100000005
+8
+880000005
+0
+121140003
+1100000005
+0
+880000005
+8
+122ac0003
+1100000005
+8
+880000005
+0
+124440003
+1100000005
+0
+880000005
+8
+125dc0003
+1100000005
+8
+880000005
+0
+127740003
+1100000005
+0
+880000005
+8
+1290c0003
+1100000005
+8
+880000005
+0
+12aa40003
+1100000005
+0
+880000005
+8
+2
+1100000005
+8
+880000005
+0
+12dd40003
+1100000005
+0
+880000005
+8
+12f6c0003
+1100000005
+8
+880000005
+0
+131040003
+1100000005
+0
+880000005
+8
+1329c0003
+1100000005
+8
+880000005
+0
+134340003
+1100000005
+0
+880000005
+8
+135cc0003
+1100000005
+8
+137a80003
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
diff --git a/tests/cases/channel_config_setup.hex b/tests/cases/channel_config_setup.hex
new file mode 100644
index 0000000..4f4b34b
--- /dev/null
+++ b/tests/cases/channel_config_setup.hex
@@ -0,0 +1,75 @@
+// generated by tests/gen_cases.py
+0100000000030d400000000404900156
+010000010000000000000000050e01dd
+010000020000000000000000068906b9
+010000030000000000000000023703d4
+02000000000000180000200000000000
+020000000000001c0000400000000000
+0200000000000020000000c800000000
+02000000000000240000007800000000
+0200000000000028ffffffff00000000
+020000000000002c0000600000000000
+0200000000000040cf949c0e00000000
+020000000000004400ffffff00000000
+02000000000000480000123400000000
+020000000000004c0040000000000000
+02000000000000040000000100000000
+0200000000000040cf949c0e00000000
+020000000000004400ffffff00000000
+02000000000000480000123400000000
+020000000000004c0040000000000000
+02000001000000402f8a482600000000
+02000001000000440000aaa600000000
+02000001000000480005a5a500000000
+020000010000004c003c000000000000
+050000000321d27fd09cbdaf0000026c
+05000001ac9ba0893c0a18120000026c
+05000002ac9ba0893c0a18120000026c
+05000003ac9ba0893c0a18120000026c
+03000000000000381100000100000001
+03000000000000441200000000000000
+03000000000000781100000200000000
+03000000000000841200000000000000
+03000000000000b81100000300000001
+03000000000000c41200000000000000
+03000000000000f81100000400000000
+03000000000001041200000000000000
+03000000000001381100000500000001
+03000000000001441200000000000000
+03000000000001781100000600000000
+03000000000001841200000000000000
+03000000000001b81100000700000001
+03000000000001c41200000000000000
+03000000000001f81100000800000000
+03000000000002041200000000000000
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
+08000001000000280000006000000051
+0800000200000068000000a000000091
+08000003000000a8000000e0000000d2
+08000004000000e80000012000000111
+08000005000001280000016000000151
+0800000600000168000001a000000192
+08000007000001a8000001e0000001d1
+08000008000001e80000022000000211
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index c6a110b..1d36f92 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -62,6 +62,8 @@ ACT_WAIT_CHECK = 13
 ACT_WRITE_READ = 14
 ACT_READ_ERROR = 15
 ACT_CLEAR = 16
+ACT_DISABLE = 17
+ACT_ENABLE = 18
 RELAXED = 0x80
 
 # zone modes
@@ -300,6 +302,7 @@ class Scenario:
         self.hooks = []
         self.extra_writes = []
         self.ranges = []
+        self.config_sets = {}
         self.only_channel = False
         self.register_map = False
         for plan in self.plans:
@@ -696,6 +699,10 @@ class Scenario:
             if address != registers.CTRL and RESET_VALUES.get(address, 0) == data:
                 continue
             setup.append((OP_WRITE, 0, address, data, 0))
+        for number, (offset, guard, max_step) in sorted(self.config_sets.items()):
+            for address, data in ((registers.offset_lo(0), offset & 0xFFFFFFFF), (registers.offset_hi(0), offset >> 32),
+                                  (registers.guard_register(0), guard), (registers.max_step_register(0), max_step)):
+                setup.append((OP_WRITE, number, address, data, 0))
         # a disabled channel only needs a marker, which the lane driver keeps counting on
         for channel in range(CHANNELS):
             if not self.config.enable[channel] and not self.only_channel:
@@ -724,8 +731,10 @@ class Scenario:
         for address, mask, value in self.checks:
             value = value() if callable(value) else value
             setup.append((OP_CHECK, 0, address, mask, value & mask))
-        for number, (first, end) in enumerate(self.ranges):
-            setup.append((OP_RANGE, number + 1, first, end, 0))
+        for number, bounds in enumerate(self.ranges):
+            first, end = bounds[:2]
+            resume = bounds[2] if len(bounds) > 2 else 0
+            setup.append((OP_RANGE, number + 1, first, end, resume))
 
         write_lines(f"{self.name}_setup.hex",
                     [f"{op:02x}{a & 0xFFFFFF:06x}{b & 0xFFFFFFFF:08x}{c & 0xFFFFFFFF:08x}{d & 0xFFFFFFFF:08x}"
@@ -750,7 +759,7 @@ class Scenario:
             if unpack_result(pack_result(line)) != line:
                 raise AssertionError(f"{self.name}: result {line:#x} does not pack")
         if self.only_channel:
-            print(f"{self.name}: {self.length} slots, {len(self.ranges)} lane resets")
+            print(f"{self.name}: {self.length} slots, {len(self.ranges)} ranges")
             return
         write_lines(f"{self.name}_results.hex", [f"{pack_result(line):x}" for line in self.results])
         write_lines(f"{self.name}_summary.hex", [f"{line:032x}" for line in self.summaries])
@@ -2354,12 +2363,87 @@ def case_channel_plus():
     return channel_case("channel_plus", 8, 31)
 
 
+def case_channel_config():
+    """Partition case: cfg_enable falls with records and markers in the decode, and the offset, guard and
+    MAX_STEP change 1 to 8 core cycles later, alternating between two sets."""
+    first_set = (0xFFFF_FFCF_949C_0E, 0x01234, 0x400000)
+    second_set = (0x00AA_A62F_8A48_26, 0x5A5A5, 0x3C0000)
+    config = base_config(gap=0xFFFFFFFF, trigger_enable=0, offset=[first_set[0], 0, 0, 0],
+                         guard=[first_set[1], 0, 0, 0], enable=[True, False, False, False])
+    config.max_step[0] = first_set[2]
+    period = 32
+    delays = list(range(1, 9))
+    length = 48 + 2 * period * len(delays) + 60
+    scenario = Scenario("channel_config", config, length, seed=33)
+    scenario.lanes(0, 200, 4)
+    scenario.only_channel = True
+    scenario.config_sets = {0: first_set, 1: second_set}
+
+    # Every third slot carries a marker half a slot after the edge before it, so that the guards of both
+    # sets leave it later than that edge and the decode delivers it.
+    step = (1 << 32) + (1 << 28)
+    first_edge = 0x28_0000_0000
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
+        elif slot % 3 == 2:
+            plan.overrides[slot] = ("idle", ((first_edge + (slot - 32) * step - step // 2) >> 12) & COUNT_MASK)
+        else:
+            last_edge = first_edge + (slot - 32) * step
+            plan.overrides[slot] = ("edge", last_edge & TIME_MASK, slot & 1)
+    if max(second_set[1], first_set[1]) * SAMPLE >= step // 2:
+        raise ValueError("channel_config: a guard pushes the markers behind the edges before them")
+
+    # One trial every two ALIGN periods: disabled 8 slots after an ALIGN, enabled again 12 slots before the
+    # next, where the channel realigns.
+    aligns = sorted(slot for slot in plan.aligns if slot >= 48)
+    trials = []
+    for number, delay in enumerate(delays):
+        align = aligns[2 * number]
+        realign = aligns[2 * number + 1]
+        disable = align + 8
+        enable = realign - 12
+        scenario.event(0, disable, ACT_DISABLE, delay, 1 - number % 2)
+        scenario.event(0, enable, ACT_ENABLE)
+        plan.unaligns.append((disable, realign - disable))
+        trials.append((disable, realign))
+
+    # The model gives the first edge after each realignment, and every set passes the whole stream.
+    def settle():
+        for offset, guard, max_step in scenario.config_sets.values():
+            model = ChannelModel(offset, guard, max_step)
+            model.receive(scenario.wire[0])
+            if model.time_errors or model.crc_errors != [0, 0]:
+                raise AssertionError(f"channel_config: the set with guard {guard:#x} and MAX_STEP {max_step:#x} "
+                                     f"does not pass the stream")
+        sources = sorted(source for _, source in scenario.records[0][0] if source is not None)
+        for disable, realign in trials:
+            resume = min(source for source in sources if source > disable)
+            following = min(slot for slot in range(realign + 1, length) if scenario.slots[0][slot][0] == "edge")
+            if resume != following:
+                raise AssertionError(f"channel_config: the model resumes at slot {resume}, not after {realign}")
+            scenario.ranges.append((disable - 16, realign + 16, resume))
+    scenario.hooks.append(settle)
+    return scenario
+
+
 def case_channel_minus():
     return channel_case("channel_minus", -8, 32)
 
 
 SCENARIOS = [case_workload, case_merge, case_trigger, case_align, case_resets, case_counters, case_frontend,
              case_wrap, case_errors, case_lanestop, case_table, case_corners, case_channel_plus, case_channel_minus,
+             case_channel_config,
              case_burst_last_beat, case_rejoin_order, case_rejoin_drain, case_single_lane_align]
 
 
diff --git a/tests/run_channel_bench.py b/tests/run_channel_bench.py
index b32d2ec..9efcf1a 100755
--- a/tests/run_channel_bench.py
+++ b/tests/run_channel_bench.py
@@ -9,7 +9,7 @@ import sys
 # This file runs from the patched copy in build/eco, and the bench reads its cases relative to the project root
 COPY = pathlib.Path(__file__).resolve().parent.parent
 ROOT = COPY.parent.parent
-CASES = ["channel_plus", "channel_minus"]
+CASES = ["channel_plus", "channel_minus", "channel_config"]
 SOURCES = ["tb/vtie_channel_tb.sv", "tb/vtie_tb_lane_driver.sv"]
 PERIOD_NS = 0.8889
 
