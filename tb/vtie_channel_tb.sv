// Channel partition testbench at the depth limits
`timescale 1ns / 1ps

module vtie_channel_tb;

    localparam int INSTANCES = 2;
    localparam int MAX_SETUP = 4096;
    localparam int MAX_SLOTS = 16384;
    localparam int MAX_RANGES = 64;

    localparam int OP_WRITE = 2;
    localparam int OP_EVENT = 3;
    localparam int OP_SIGNATURE = 5;
    localparam int OP_LANE = 1;
    localparam int OP_RANGE = 8;
    localparam int ACT_LANE_RESET = 1;

    localparam logic [15:0] OFFSET_LO = 16'h040;
    localparam logic [15:0] OFFSET_HI = 16'h044;
    localparam logic [15:0] GUARD = 16'h048;
    localparam logic [15:0] MAX_STEP = 16'h04C;

    // Clocks and reset
    real  period_ns = 0.8889;
    logic core_clk = 1'b0;
    logic rst_n = 1'b0;
    longint core_cycle = 0;

    initial begin
        real next_ns;
        void'($value$plusargs("period_ns=%f", period_ns));
        next_ns = 0.0;
        forever begin
            next_ns = next_ns + period_ns / 2.0;
            #(next_ns - $realtime);
            core_clk = ~core_clk;
        end
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    // Lanes
    logic        lane0_clk;
    logic        lane1_clk;
    logic        lane0_rst_n;
    logic        lane1_rst_n;
    logic [31:0] lane0_data;
    logic [31:0] lane1_data;
    logic        lane0_ctrl;
    logic        lane1_ctrl;
    int          slot;

    vtie_tb_lane_driver u_lanes (
        .lane0_clk  (lane0_clk),
        .lane1_clk  (lane1_clk),
        .lane0_rst_n(lane0_rst_n),
        .lane1_rst_n(lane1_rst_n),
        .lane0_data (lane0_data),
        .lane1_data (lane1_data),
        .lane0_ctrl (lane0_ctrl),
        .lane1_ctrl (lane1_ctrl),
        .slot       (slot)
    );

    // Configuration
    logic        cfg_enable = 1'b0;
    logic [55:0] cfg_offset = '0;
    logic [19:0] cfg_guard = '0;
    logic [23:0] cfg_max_step = 24'd1024;

    // Partitions at both depth limits on the same lanes
    logic        rec_valid [INSTANCES];
    logic [63:0] rec_data [INSTANCES];
    logic        stat_aligned [INSTANCES];
    logic [1:0]  stat_crc_error [INSTANCES];
    logic        stat_time_error [INSTANCES];
    logic [3:0]  scan_out [INSTANCES];
    int          depth [INSTANCES] = '{16, 48};

    vtie_channel #(
        .LANE_FIFO_DEPTH(16)
    ) u_depth16 (
        .lane0_clk      (lane0_clk),
        .lane1_clk      (lane1_clk),
        .lane0_rst_n    (lane0_rst_n),
        .lane1_rst_n    (lane1_rst_n),
        .lane0_data     (lane0_data),
        .lane1_data     (lane1_data),
        .lane0_ctrl     (lane0_ctrl),
        .lane1_ctrl     (lane1_ctrl),
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .cfg_enable     (cfg_enable),
        .cfg_offset     (cfg_offset),
        .cfg_guard      (cfg_guard),
        .cfg_max_step   (cfg_max_step),
        .rec_valid      (rec_valid[0]),
        .rec_data       (rec_data[0]),
        .stat_aligned   (stat_aligned[0]),
        .stat_crc_error (stat_crc_error[0]),
        .stat_time_error(stat_time_error[0]),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (4'h0),
        .scan_out       (scan_out[0])
    );

    vtie_channel #(
        .LANE_FIFO_DEPTH(48)
    ) u_depth48 (
        .lane0_clk      (lane0_clk),
        .lane1_clk      (lane1_clk),
        .lane0_rst_n    (lane0_rst_n),
        .lane1_rst_n    (lane1_rst_n),
        .lane0_data     (lane0_data),
        .lane1_data     (lane1_data),
        .lane0_ctrl     (lane0_ctrl),
        .lane1_ctrl     (lane1_ctrl),
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .cfg_enable     (cfg_enable),
        .cfg_offset     (cfg_offset),
        .cfg_guard      (cfg_guard),
        .cfg_max_step   (cfg_max_step),
        .rec_valid      (rec_valid[1]),
        .rec_data       (rec_data[1]),
        .stat_aligned   (stat_aligned[1]),
        .stat_crc_error (stat_crc_error[1]),
        .stat_time_error(stat_time_error[1]),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (4'h0),
        .scan_out       (scan_out[1])
    );

    // Case data
    string        test_name;
    logic [127:0] setup [MAX_SETUP];
    int           setup_count = 0;
    int           errors = 0;
    int           printed = 0;
    int           range_first [MAX_RANGES];
    int           range_end [MAX_RANGES];
    int           range_count = 0;
    int           slot_of [logic [55:0]];
    bit           edge_slot [MAX_SLOTS];
    bit           resume_slot [MAX_SLOTS];
    int           last_edge = -1;

    function automatic void fail(input string text);
        errors++;
        if (printed < 20) begin
            $display("ERROR %s (core cycle %0d, %0t)", text, core_cycle, $time);
        end
        printed++;
    endfunction

    // Sent words give the record of every slot; an ALIGN pair marks the next slot as a place to resume
    task automatic index_stream();
        logic [32:0] high;
        logic [32:0] low;
        for (int position = 0; position < u_lanes.length(); position++) begin
            high = u_lanes.words[0][position];
            low = u_lanes.words[1][position];
            edge_slot[position] = 0;
            resume_slot[position] = 0;
            if (!high[32] && !low[32]) begin
                slot_of[{high[23:0], low[31:0]}] = position;
                edge_slot[position] = 1;
                last_edge = position;
            end
            if (position > 0 && u_lanes.words[0][position - 1][32] && u_lanes.words[0][position - 1][31:24] == 8'hBC) begin
                resume_slot[position] = 1;
            end
        end
    endtask

    function automatic int range_of(input int position);
        for (int index = 0; index < range_count; index++) begin
            if (position >= range_first[index] && position < range_end[index]) begin
                return index;
            end
        end
        return -1;
    endfunction

    // Record checker, one per partition
    int  next_edge [INSTANCES] = '{-1, -1};
    int  delivered [INSTANCES] = '{0, 0};
    int  gaps [INSTANCES] = '{0, 0};
    int  longest_gap [INSTANCES] = '{0, 0};
    bit  range_used [INSTANCES][MAX_RANGES];
    bit  checking = 0;
    bit  trace = 0;

    function automatic int following_edge(input int position);
        int candidate;
        candidate = position + 1;
        while (candidate <= last_edge && !edge_slot[candidate]) begin
            candidate++;
        end
        return candidate;
    endfunction

    function automatic void check_record(input int unit, input logic [63:0] data);
        logic [55:0] time_value;
        int position;
        int first_range;
        int last_range;
        if (data[62:57] != 6'h0) begin
            fail($sformatf("depth %0d: record %016h has reserved bits set", depth[unit], data));
        end
        if (data[63]) begin
            if (data[56]) begin
                fail($sformatf("depth %0d: marker %016h has a polarity", depth[unit], data));
            end
            return;
        end
        time_value = data[55:0] - cfg_offset;
        if (!slot_of.exists(time_value)) begin
            fail($sformatf("depth %0d: record %016h was never sent (spliced from two slots?)", depth[unit], data));
            return;
        end
        position = slot_of[time_value];
        if (data[56] != u_lanes.words[0][position][24]) begin
            fail($sformatf("depth %0d: record of slot %0d has the polarity of another slot", depth[unit], position));
        end
        delivered[unit]++;
        if (next_edge[unit] < 0 || position == next_edge[unit]) begin
            next_edge[unit] = following_edge(position);
            return;
        end
        if (position < next_edge[unit]) begin
            fail($sformatf("depth %0d: record of slot %0d after slot %0d", depth[unit], position,
                           next_edge[unit]));
            return;
        end

        // a gap: inside one lane-reset range, resuming after an ALIGN
        first_range = range_of(next_edge[unit]);
        if (trace && unit == 0) begin
            $display("gap: slots %0d to %0d lost, resumed at %0d", next_edge[unit], position - 1, position);
        end
        last_range = range_of(position - 1);
        gaps[unit]++;
        if (position - next_edge[unit] > longest_gap[unit]) begin
            longest_gap[unit] = position - next_edge[unit];
        end
        if (first_range < 0 || first_range != last_range || range_of(position) != first_range) begin
            fail($sformatf("depth %0d: records of slots %0d to %0d lost outside a lane reset, or realigned too late (range %0d..%0d)",
                           depth[unit], next_edge[unit], position - 1,
                           first_range < 0 ? -1 : range_first[first_range], first_range < 0 ? -1 : range_end[first_range]));
        end else if (range_used[unit][first_range]) begin
            fail($sformatf("depth %0d: second gap after the lane reset of range %0d..%0d", depth[unit],
                           range_first[first_range], range_end[first_range]));
        end else if (!resume_slot[position]) begin
            fail($sformatf("depth %0d: resumed at slot %0d, which does not follow an ALIGN", depth[unit], position));
        end
        if (first_range >= 0) begin
            range_used[unit][first_range] = 1;
        end
        next_edge[unit] = following_edge(position);
    endfunction

    always @(negedge core_clk) begin
        if (checking) begin
            for (int unit = 0; unit < INSTANCES; unit++) begin
                if (rec_valid[unit] === 1'b1) begin
                    check_record(unit, rec_data[unit]);
                end
                if (stat_crc_error[unit] !== 2'b00) begin
                    fail($sformatf("depth %0d: CRC error %b", depth[unit], stat_crc_error[unit]));
                end
                if (stat_time_error[unit] !== 1'b0) begin
                    fail($sformatf("depth %0d: time error", depth[unit]));
                end
            end
        end
    end

    // Case files
    task automatic load_case();
        logic [127:0] none;
        logic [127:0] line;
        int operation;
        none = '1;
        foreach (setup[index]) begin
            setup[index] = none;
        end
        $readmemh({"tests/cases/", test_name, "_setup.hex"}, setup);
        while (setup_count < MAX_SETUP && setup[setup_count] != none) begin
            setup_count++;
        end
        u_lanes.load({"tests/cases/", test_name, "_ch0.hex"});
        for (int index = 0; index < setup_count; index++) begin
            line = setup[index];
            operation = int'(line[127:120]);
            if (operation == OP_LANE && line[119:96] == 0) begin
                u_lanes.configure(real'($signed(line[95:64])) / 1000.0, $signed(line[63:32]),
                                  real'(line[31:16]) / 1000.0, real'(line[15:0]) / 1000.0);
            end
            if (operation == OP_SIGNATURE && line[119:96] == 0) begin
                if (u_lanes.signatures[0] != line[95:64] || u_lanes.signatures[1] != line[63:32]) begin
                    fail("lane stream does not decode as the generator wrote it");
                end
            end
            if (operation == OP_WRITE) begin
                case (line[95:64])
                    OFFSET_LO: cfg_offset[31:0] = line[63:32];
                    OFFSET_HI: cfg_offset[55:32] = line[55:32];
                    GUARD: cfg_guard = line[51:32];
                    MAX_STEP: cfg_max_step = line[55:32];
                    default: ;
                endcase
            end
            if (operation == OP_RANGE && range_count < MAX_RANGES) begin
                range_first[range_count] = int'(line[95:64]);
                range_end[range_count] = int'(line[63:32]);
                range_count++;
            end
        end
        index_stream();
        $display("case %s: %0d slots, %0d lane resets, offset %014h", test_name, u_lanes.length(), range_count,
                 cfg_offset);
    endtask

    initial begin
        real limit_ns;
        logic [127:0] line;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "channel_plus";
        end
        trace = $test$plusargs("trace");
        load_case();
        limit_ns = 20000.0 + real'(u_lanes.length()) * 2.2;
        fork
            begin
                #(limit_ns);
                $display("ERROR watchdog: %s still running after %0.0f ns", test_name, limit_ns);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        // block reset, then the channel enabled before the first ALIGN
        repeat (20) @(negedge core_clk);
        rst_n = 1'b1;
        cfg_enable = 1'b1;
        wait (!u_lanes.any_reset());
        repeat (4) @(negedge core_clk);
        checking = 1;
        u_lanes.start();

        // lane resets at their slots
        for (int index = 0; index < setup_count; index++) begin
            line = setup[index];
            if (int'(line[127:120]) == OP_EVENT && int'(line[62:56]) == ACT_LANE_RESET) begin
                while (slot < int'(line[95:64])) begin
                    @(negedge core_clk);
                end
                u_lanes.lane_reset(int'(line[33:32]), int'(line[31:0]));
            end
        end
        while (!u_lanes.done()) begin
            @(negedge core_clk);
        end
        repeat (100) @(negedge core_clk);
        checking = 0;

        for (int unit = 0; unit < INSTANCES; unit++) begin
            if (next_edge[unit] <= last_edge) begin
                fail($sformatf("depth %0d: records from slot %0d on never arrived", depth[unit],
                               next_edge[unit]));
            end
            if (stat_aligned[unit] !== 1'b1) begin
                fail($sformatf("depth %0d: not aligned at the end", depth[unit]));
            end
            $display("depth %0d: %0d records, %0d gaps after lane resets, longest %0d slots", depth[unit],
                     delivered[unit], gaps[unit], longest_gap[unit]);
        end
        $display("%s: %0d errors", test_name, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
