// Vestry-TIE top-level testbench
`timescale 1ns / 1ps

module vtie_tb;

    localparam int CHANNELS = 4;
    localparam int MAX_SETUP = 4096;
    localparam int MAX_SUMMARIES = 1024;

    localparam int OP_LANE = 1;
    localparam int OP_WRITE = 2;
    localparam int OP_EVENT = 3;
    localparam int OP_CHECK = 4;
    localparam int OP_SIGNATURE = 5;
    localparam int OP_ZONE = 6;
    localparam int OP_PARAM = 7;
    localparam int OP_REGISTER = 9;

    localparam int REGISTER_RW = 1;
    localparam int REGISTER_RO = 2;
    localparam int REGISTER_COMMAND = 3;
    localparam int REGISTER_CLEAR = 4;
    localparam int REGISTER_TABLE = 5;
    localparam int REGISTER_UNMAPPED = 6;

    localparam int ACT_LANE_RESET = 1;
    localparam int ACT_CLOCK_STOP = 2;
    localparam int ACT_WRITE = 3;
    localparam int ACT_READY = 4;
    localparam int ACT_RESET = 5;
    localparam int ACT_MARK = 6;
    localparam int ACT_STRICT = 7;
    localparam int ACT_READ_CHECK = 8;
    localparam int ACT_TABLE_CHECK = 9;
    localparam int ACT_IRQ_CHECK = 10;
    localparam int ACT_RESET_TRANSFER = 11;
    localparam int ACT_WAIT_CHECK = 13;
    localparam int ACT_WRITE_READ = 14;
    localparam int ACT_READ_ERROR = 15;
    localparam int ACT_CLEAR = 16;
    localparam int RELAXED = 8'h80;

    localparam int PARAM_FINAL_TABLE = 1;
    localparam int PARAM_MERGE_ZONE = 2;
    localparam int PARAM_DRAIN_SLOTS = 3;
    localparam int PARAM_TRIGGER_FIGURE = 4;
    localparam int PARAM_MERGE_WINDOW = 6;
    localparam int PARAM_STRICT = 7;
    localparam int PARAM_DROP_FIGURE = 8;
    localparam int PARAM_TABLE_SAMPLE = 10;
    localparam int PARAM_VIOLATIONS_SEEN = 11;
    localparam int PARAM_SCAN = 12;
    localparam int PARAM_LATE_WORDS = 13;

    localparam logic [15:0] ID = 16'h000;
    localparam logic [15:0] CTRL = 16'h004;
    localparam logic [15:0] COMMAND = 16'h008;
    localparam logic [15:0] STATUS = 16'h00C;
    localparam logic [15:0] IRQ_STATUS = 16'h010;
    localparam logic [15:0] EDGES = 16'h030;
    localparam logic [15:0] READ_COUNT = 16'h034;
    localparam logic [15:0] CHANNEL_COUNTERS = 16'h100;
    localparam logic [15:0] LATE_DROP = 16'h140;
    localparam logic [15:0] RESULT_DROP = 16'h150;
    localparam logic [15:0] VIOLATIONS = 16'h158;
    localparam logic [15:0] TRIGGERS = 16'h15C;
    localparam logic [15:0] TABLE_WINDOW = 16'h1000;

    // Clocks and reset
    real  period_ns = 0.8889;
    logic core_clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_clk = 1'b0;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;
    logic cfg_clk_out;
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
    logic        lane_clk [CHANNELS][2];
    logic        lane_rst_n [CHANNELS][2];
    logic [31:0] lane_data [CHANNELS][2];
    logic        lane_ctrl [CHANNELS][2];
    int          lane_slot [CHANNELS];

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_lanes
        vtie_tb_lane_driver u_driver (
            .lane0_clk  (lane_clk[channel][0]),
            .lane1_clk  (lane_clk[channel][1]),
            .lane0_rst_n(lane_rst_n[channel][0]),
            .lane1_rst_n(lane_rst_n[channel][1]),
            .lane0_data (lane_data[channel][0]),
            .lane1_data (lane_data[channel][1]),
            .lane0_ctrl (lane_ctrl[channel][0]),
            .lane1_ctrl (lane_ctrl[channel][1]),
            .slot       (lane_slot[channel])
        );
    end

    // AXI4-Lite
    logic        axi_awvalid;
    logic        axi_awready;
    logic [15:0] axi_awaddr;
    logic        axi_wvalid;
    logic        axi_wready;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_bvalid;
    logic        axi_bready;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid;
    logic        axi_arready;
    logic [15:0] axi_araddr;
    logic        axi_rvalid;
    logic        axi_rready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        irq;
    bit          in_reset = 1'b0;
    int          axi_errors;

    vtie_tb_axi_master u_axi (
        .core_clk   (core_clk),
        .cfg_clk    (cfg_clk_out),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_awaddr (axi_awaddr),
        .axi_wvalid (axi_wvalid),
        .axi_wready (axi_wready),
        .axi_wdata  (axi_wdata),
        .axi_wstrb  (axi_wstrb),
        .axi_bvalid (axi_bvalid),
        .axi_bready (axi_bready),
        .axi_bresp  (axi_bresp),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr (axi_araddr),
        .axi_rvalid (axi_rvalid),
        .axi_rready (axi_rready),
        .axi_rdata  (axi_rdata),
        .axi_rresp  (axi_rresp),
        .quiet      (in_reset),
        .errors     (axi_errors)
    );

    // Result stream
    logic        res_valid;
    logic [63:0] res_data;
    logic        res_ready;
    logic        trigger;
    int          monitor_errors;

    vtie_tb_result_monitor u_monitor (
        .core_clk (core_clk),
        .res_valid(res_valid),
        .res_data (res_data),
        .res_ready(res_ready),
        .trigger  (trigger),
        .quiet    (in_reset),
        .errors   (monitor_errors)
    );

    vtie_top dut (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .cfg_clk_out     (cfg_clk_out),
        .ch0_lane0_clk   (lane_clk[0][0]),
        .ch0_lane0_rst_n (lane_rst_n[0][0]),
        .ch0_lane0_data  (lane_data[0][0]),
        .ch0_lane0_ctrl  (lane_ctrl[0][0]),
        .ch0_lane1_clk   (lane_clk[0][1]),
        .ch0_lane1_rst_n (lane_rst_n[0][1]),
        .ch0_lane1_data  (lane_data[0][1]),
        .ch0_lane1_ctrl  (lane_ctrl[0][1]),
        .ch1_lane0_clk   (lane_clk[1][0]),
        .ch1_lane0_rst_n (lane_rst_n[1][0]),
        .ch1_lane0_data  (lane_data[1][0]),
        .ch1_lane0_ctrl  (lane_ctrl[1][0]),
        .ch1_lane1_clk   (lane_clk[1][1]),
        .ch1_lane1_rst_n (lane_rst_n[1][1]),
        .ch1_lane1_data  (lane_data[1][1]),
        .ch1_lane1_ctrl  (lane_ctrl[1][1]),
        .ch2_lane0_clk   (lane_clk[2][0]),
        .ch2_lane0_rst_n (lane_rst_n[2][0]),
        .ch2_lane0_data  (lane_data[2][0]),
        .ch2_lane0_ctrl  (lane_ctrl[2][0]),
        .ch2_lane1_clk   (lane_clk[2][1]),
        .ch2_lane1_rst_n (lane_rst_n[2][1]),
        .ch2_lane1_data  (lane_data[2][1]),
        .ch2_lane1_ctrl  (lane_ctrl[2][1]),
        .ch3_lane0_clk   (lane_clk[3][0]),
        .ch3_lane0_rst_n (lane_rst_n[3][0]),
        .ch3_lane0_data  (lane_data[3][0]),
        .ch3_lane0_ctrl  (lane_ctrl[3][0]),
        .ch3_lane1_clk   (lane_clk[3][1]),
        .ch3_lane1_rst_n (lane_rst_n[3][1]),
        .ch3_lane1_data  (lane_data[3][1]),
        .ch3_lane1_ctrl  (lane_ctrl[3][1]),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_ready       (res_ready),
        .trigger         (trigger),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .irq             (irq),
        .scan_clk        (scan_clk),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Case data
    string       test_name;
    logic [127:0] setup [MAX_SETUP];
    int          setup_count = 0;
    logic [127:0] summaries [MAX_SUMMARIES];
    int          summary_count = 0;
    int          params [32];
    int          bench_errors = 0;
    int          merge_rate = -1;
    int          zone_counter [256];
    int          zone_multiplier [256];

    function automatic void fail(input string text);
        bench_errors++;
        $display("ERROR %s (core cycle %0d, %0t)", text, core_cycle, $time);
    endfunction

    function automatic int slot_of(input int channel);
        return lane_slot[channel];
    endfunction

    task automatic lane_reset(input int channel, input int mask, input int cycles);
        case (channel)
            0: g_lanes[0].u_driver.lane_reset(mask, cycles);
            1: g_lanes[1].u_driver.lane_reset(mask, cycles);
            2: g_lanes[2].u_driver.lane_reset(mask, cycles);
            default: g_lanes[3].u_driver.lane_reset(mask, cycles);
        endcase
    endtask

    task automatic lane_reset_through(input int channel, input int mask, input int last_discarded);
        case (channel)
            0: g_lanes[0].u_driver.lane_reset_through(mask, last_discarded);
            1: g_lanes[1].u_driver.lane_reset_through(mask, last_discarded);
            2: g_lanes[2].u_driver.lane_reset_through(mask, last_discarded);
            default: g_lanes[3].u_driver.lane_reset_through(mask, last_discarded);
        endcase
    endtask

    task automatic clock_stop(input int channel, input int mask, input int cycles);
        case (channel)
            0: g_lanes[0].u_driver.clock_stop(mask, cycles);
            1: g_lanes[1].u_driver.clock_stop(mask, cycles);
            2: g_lanes[2].u_driver.clock_stop(mask, cycles);
            default: g_lanes[3].u_driver.clock_stop(mask, cycles);
        endcase
    endtask

    task automatic restart_lanes();
        g_lanes[0].u_driver.restart();
        g_lanes[1].u_driver.restart();
        g_lanes[2].u_driver.restart();
        g_lanes[3].u_driver.restart();
    endtask

    function automatic bit streams_done();
        return g_lanes[0].u_driver.done() && g_lanes[1].u_driver.done()
            && g_lanes[2].u_driver.done() && g_lanes[3].u_driver.done();
    endfunction

    function automatic int stream_length();
        int longest;
        longest = g_lanes[0].u_driver.length();
        if (g_lanes[1].u_driver.length() > longest) longest = g_lanes[1].u_driver.length();
        if (g_lanes[2].u_driver.length() > longest) longest = g_lanes[2].u_driver.length();
        if (g_lanes[3].u_driver.length() > longest) longest = g_lanes[3].u_driver.length();
        return longest;
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // Register access with response checks
    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [1:0] response;
        u_axi.write(address, data, response);
        if (response != 2'b00) begin
            fail($sformatf("write of %08h to %03h answered %b", data, address, response));
        end
        if (address == CTRL) begin
            u_monitor.trigger_enable = data[9:8];
        end
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        logic [1:0] response;
        u_axi.read(address, data, response);
        if (response != 2'b00) begin
            fail($sformatf("read of %03h answered %b", address, response));
        end
    endtask

    task automatic check_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                  input string what);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) != (expected & mask)) begin
            fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data,
                           expected, mask));
        end
    endtask

    // Table entries against the model's summaries
    task automatic check_table(input int first, input int count, input int base);
        logic [31:0] data;
        for (int entry = first; entry < first + count; entry++) begin
            for (int word = 0; word < 4; word++) begin
                read_register(TABLE_WINDOW + 16'(16 * entry + 4 * word), data);
                if (base + entry >= summary_count) begin
                    fail($sformatf("table entry %0d has no expected summary", entry));
                end else if (data != summaries[base + entry][32 * word +: 32]) begin
                    fail($sformatf("table entry %0d word %0d reads %08h, expected %08h", entry, word, data,
                                   summaries[base + entry][32 * word +: 32]));
                end
            end
        end
    endtask

    // Ports of the whole block are known after reset
    task automatic check_known(input string when);
        if ($isunknown({res_valid, trigger, irq, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                        cfg_clk_out})) begin
            fail($sformatf("control output unknown %s", when));
        end
    endtask

    // Register map: reset values, read latencies, decode and field widths
    function automatic logic [31:0] register_pattern(input logic [15:0] address);
        return 32'h9E37_79B9 * (32'(address) + 32'd1);
    endfunction

    task automatic register_access(input logic [127:0] line, input bit write, input logic [31:0] value,
                                   input string step);
        logic [31:0] data;
        logic [1:0] response;
        logic [1:0] answer;
        int latency;
        int kind;
        logic [15:0] address;
        kind = int'(line[111:104]);
        address = 16'(line[95:64]);
        answer = (kind == REGISTER_UNMAPPED) ? 2'b10 : 2'b00;
        if (write) begin
            u_axi.write(address, value, response);
            if (response != answer) begin
                fail($sformatf("%s: write of %08h to %04h answered %b, expected %b", step, value, address, response,
                               answer));
            end
            return;
        end
        u_axi.read_timed(address, data, response, latency);
        if (response != answer) begin
            fail($sformatf("%s: read of %04h answered %b, expected %b", step, address, response, answer));
        end
        if (line[103:96] != 0 && latency != int'(line[103:96])) begin
            fail($sformatf("%s: read of %04h answered after %0d cfg_clk edges, expected %0d", step, address, latency,
                           int'(line[103:96])));
        end
        if (kind != REGISTER_TABLE && data !== value) begin
            fail($sformatf("%s: register %04h reads %08h, expected %08h", step, address, data, value));
        end
    endtask

    task automatic register_map();
        logic [127:0] line;
        int kind;
        int lines;

        // reset values and latencies
        lines = 0;
        for (int index = 0; index < setup_count; index++) begin
            if (int'(setup[index][127:120]) == OP_REGISTER) begin
                register_access(setup[index], 1'b0, setup[index][31:0], "after reset");
                lines++;
            end
        end

        // a distinct value everywhere; read-only and unmapped words ignore it
        for (int index = 0; index < setup_count; index++) begin
            line = setup[index];
            kind = int'(line[111:104]);
            if (int'(line[127:120]) == OP_REGISTER && kind != REGISTER_COMMAND) begin
                register_access(line, 1'b1, register_pattern(16'(line[95:64])), "pattern");
            end
        end
        for (int index = 0; index < setup_count; index++) begin
            line = setup[index];
            kind = int'(line[111:104]);
            if (int'(line[127:120]) == OP_REGISTER) begin
                register_access(line, 1'b0, (kind == REGISTER_RW) ? register_pattern(16'(line[95:64])) & line[63:32]
                                                                  : line[31:0], "pattern");
            end
        end

        // reset values back, in reverse order so that CTRL goes first
        for (int index = setup_count - 1; index >= 0; index--) begin
            line = setup[index];
            if (int'(line[127:120]) == OP_REGISTER && int'(line[111:104]) == REGISTER_RW) begin
                register_access(line, 1'b1, line[31:0], "restore");
            end
        end
        for (int index = 0; index < setup_count; index++) begin
            line = setup[index];
            if (int'(line[127:120]) == OP_REGISTER && int'(line[111:104]) == REGISTER_RW) begin
                register_access(line, 1'b0, line[31:0], "restore");
            end
        end
        if (lines != 0) begin
            $display("register map: %0d addresses checked", lines);
        end
    endtask

    // Divider phase and first handshake around a block reset
    // The divider clear in the fourth core cycle of the reset fixes the phase of cfg_clk_out to the fall
    // of rst_n, whatever it was before. Counting the first core_clk edge after the fall as edge 1,
    // cfg_clk_out is low after edge 6 and rises on every odd edge from edge 7 on.
    bit     reset_watch_done = 1'b0;
    longint reset_handshake = -1;
    int     block_resets = 0;
    int     stretched_resets = 0;

    task automatic watch_reset(input longint fall, input int cycles);
        logic level;
        bit   reported;
        reset_handshake = -1;
        reported = 0;
        for (int edge_number = 1; edge_number <= cycles + 24; edge_number++) begin
            @(negedge core_clk);
            level = 1'(edge_number % 2);
            if (edge_number == 4 && cfg_clk_out === 1'b1) begin
                stretched_resets++;
            end
            if (edge_number >= 6 && cfg_clk_out !== level && !reported) begin
                fail($sformatf("cfg_clk_out is %b after core_clk edge %0d of the block reset from core cycle %0d, expected %b",
                               cfg_clk_out, edge_number, fall, level));
                reported = 1;
            end
            if (edge_number > cycles && reset_handshake < 0 && cfg_clk_out === 1'b0 && axi_arvalid
                && axi_arready === 1'b1) begin
                reset_handshake = longint'(edge_number + 1);
            end
        end
        reset_watch_done = 1'b1;
    endtask

    // Block reset at its minimum length, with an access offered in the first cycle after it
    task automatic block_reset(input int cycles, input bit offer_read);
        logic [31:0] data;
        longint accepted;
        longint released;
        longint fall;
        @(negedge core_clk);
        rst_n = 1'b0;
        fall = core_cycle;
        block_resets++;
        if (u_monitor.trace) begin
            $display("rst_n low at core cycle %0d (%0t) for %0d cycles", core_cycle, $time, cycles);
        end
        u_monitor.set_strict(0);
        reset_watch_done = 1'b0;
        // ports may still answer until the synchronized reset has reached a cfg_clk edge
        fork
            begin
                wait_cycles(6);
                in_reset = 1'b1;
                u_monitor.barrier();
            end
            watch_reset(fall, cycles);
        join_none
        wait_cycles(cycles);
        rst_n = 1'b1;
        released = u_axi.cfg_cycle;
        u_monitor.trigger_enable = 2'b00;
        u_monitor.trigger_pulses = 0;
        u_monitor.violations_seen = 0;
        wait_cycles(9);
        in_reset = 1'b0;
        check_known("after rst_n");
        if (offer_read) begin
            u_axi.read_held(ID, data, accepted);
            if (data != 32'h5654_4945) begin
                fail($sformatf("ID reads %08h in the first access after reset", data));
            end
            if (accepted - released > 12) begin
                fail($sformatf("first access after reset taken %0d cfg cycles after rst_n rose", accepted - released));
            end
        end
        wait (reset_watch_done);

        // the read was offered before ready rose, so it is taken at the earliest edge
        if (offer_read && reset_handshake < 0) begin
            fail("no handshake within 23 core cycles after rst_n rose");
        end else if (offer_read && !(reset_handshake - cycles - 1 inside {12, 13})) begin
            fail($sformatf("first handshake %0d core cycles after rst_n rose, expected 12 or 13",
                           reset_handshake - cycles - 1));
        end
        $display("block reset %0d: %0d cycles from core cycle %0d, first handshake %0d cycles after release",
                 block_resets, cycles, fall, reset_handshake - cycles - 1);
        u_monitor.set_strict(params[PARAM_STRICT] != 0);
    endtask

    // One event of the case
    task automatic run_event(input logic [127:0] line);
        int channel;
        int slot;
        int action;
        int argument;
        logic [31:0] value;
        logic [31:0] data;
        int first_write;

        channel = int'(line[119:96]);
        slot = int'(line[95:64]);
        action = int'(line[62:56]);
        argument = int'(line[55:32]);
        value = line[31:0];
        while (slot_of(channel) < slot) begin
            @(negedge core_clk);
        end
        if (!line[63] && slot_of(channel) > slot + 3) begin
            fail($sformatf("event %0d for slot %0d of channel %0d ran late, at slot %0d", action, slot, channel,
                           slot_of(channel)));
        end
        if (u_monitor.trace) begin
            $display("event %0d at slot %0d of channel %0d (cycle %0d)", action, slot_of(channel), channel,
                     u_monitor.cycle);
        end
        case (action)
            ACT_LANE_RESET: begin
                if (argument[16]) begin
                    lane_reset_through(channel, argument[1:0], int'(value));
                end else if (argument[15:8] != 0) begin
                    lane_reset(argument[15:8] - 1, argument[1:0], int'(value));
                end else begin
                    lane_reset(channel, argument[1:0], int'(value));
                end
            end
            ACT_CLOCK_STOP: clock_stop(channel, argument, int'(value));
            ACT_WRITE: write_register(16'(argument), value);
            ACT_READY: begin
                @(negedge core_clk);
                res_ready = value[0];
            end
            ACT_RESET: block_reset(int'(value), 1'b1);
            ACT_MARK: begin
                fork
                    begin
                        int count;
                        u_monitor.measure_rate(params[PARAM_MERGE_WINDOW], count);
                        merge_rate = count * 1000 / params[PARAM_MERGE_WINDOW];
                    end
                join_none
            end
            ACT_STRICT: u_monitor.set_strict(value[0]);
            ACT_READ_CHECK: begin
                logic [31:0] mask;
                case (argument[23:16])
                    1: mask = 32'h0000_000F;
                    2: mask = 32'h01FF_0100;
                    3: mask = 32'h0000_001F;
                    4: mask = 32'h0000_0001;
                    default: mask = 32'hFFFF_FFFF;
                endcase
                check_register(16'(argument[15:0]), mask, value, $sformatf("slot %0d check", slot));
            end
            ACT_CLEAR: begin
                write_register(COMMAND, 32'h2);
                u_monitor.trigger_pulses = 0;
                u_monitor.violations_seen = 0;
            end
            ACT_TABLE_CHECK: check_table(argument, int'(value[31:16]), int'(value[15:0]));
            ACT_IRQ_CHECK: begin
                wait_cycles(8);
                if (irq !== value[0]) begin
                    fail($sformatf("irq is %b, expected %b", irq, value[0]));
                end
            end
            ACT_WAIT_CHECK: begin
                int tries;
                tries = 0;
                do begin
                    read_register(16'(argument), data);
                    tries++;
                end while ((data & value) != value && tries < 200);
                if ((data & value) != value) begin
                    fail($sformatf("register %03h never showed bits %08h (reads %08h)", argument, value, data));
                end
            end
            ACT_WRITE_READ: begin
                u_axi.write_and_read(16'(argument), value, 16'(argument), data, first_write);
                if (data != value || first_write == 0) begin
                    fail($sformatf("write and read offered together: read %08h, wrote %08h, write first %0d", data,
                                   value, first_write));
                end
            end
            ACT_READ_ERROR: begin
                logic [1:0] response;
                u_axi.read(16'(argument), data, response);
                if (response != 2'b10 || data != 32'h0) begin
                    fail($sformatf("read of unmapped %04h answered %b with %08h", argument, response, data));
                end
                u_axi.write(16'(argument), value, response);
                if (response != 2'b10) begin
                    fail($sformatf("write of unmapped %04h answered %b", argument, response));
                end
            end
            ACT_RESET_TRANSFER: reset_in_transfer(int'(value));
            default: fail($sformatf("unknown event action %0d", action));
        endcase
    endtask

    // Reset asserted a given number of cfg cycles into a register read
    task automatic reset_in_transfer(input int offset);
        longint start;
        fork
            begin
                logic [31:0] ignored;
                logic [1:0] response;
                u_axi.abort = 1'b0;
                u_axi.read(RESULT_DROP, ignored, response);
            end
        join_none
        start = u_axi.cfg_cycle;
        while (u_axi.cfg_cycle < start + longint'(offset)) begin
            @(negedge core_clk);
        end
        u_axi.abort = 1'b1;
        block_reset(16 + (offset % 2), 1'b1);
        wait_cycles(4);
        u_axi.abort = 1'b0;
        check_register(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
        check_register(EDGES, 32'hFFFF_FFFF, 32'd16, "EDGES after reset");
        check_register(RESULT_DROP, 32'hFFFF_FFFF, 32'h0, "RESULT_DROP after reset");
    endtask

    // Setup file
    task automatic load_case();
        string path;
        int channel;
        logic [127:0] none;
        none = '1;
        foreach (setup[index]) begin
            setup[index] = none;
        end
        foreach (summaries[index]) begin
            summaries[index] = none;
        end
        foreach (params[index]) begin
            params[index] = 0;
        end
        foreach (zone_counter[index]) begin
            zone_counter[index] = 0;
            zone_multiplier[index] = 0;
        end
        setup_count = 0;
        summary_count = 0;
        merge_rate = -1;
        block_resets = 0;
        stretched_resets = 0;
        res_ready = 1'b1;
        u_axi.abort = 1'b0;
        path = {"tests/cases/", test_name, "_setup.hex"};
        $readmemh(path, setup);
        while (setup_count < MAX_SETUP && setup[setup_count] != none) begin
            setup_count++;
        end
        if (setup_count == 0) begin
            fail($sformatf("no case file %s", path));
        end
        $readmemh({"tests/cases/", test_name, "_summary.hex"}, summaries);
        while (summary_count < MAX_SUMMARIES && summaries[summary_count] != none) begin
            summary_count++;
        end
        u_monitor.load({"tests/cases/", test_name, "_results.hex"});
        g_lanes[0].u_driver.load({"tests/cases/", test_name, "_ch0.hex"});
        g_lanes[1].u_driver.load({"tests/cases/", test_name, "_ch1.hex"});
        g_lanes[2].u_driver.load({"tests/cases/", test_name, "_ch2.hex"});
        g_lanes[3].u_driver.load({"tests/cases/", test_name, "_ch3.hex"});

        for (int index = 0; index < setup_count; index++) begin
            channel = int'(setup[index][119:96]);
            case (int'(setup[index][127:120]))
                OP_LANE: configure_lanes(channel, setup[index]);
                OP_SIGNATURE: check_signature(channel, setup[index]);
                OP_ZONE: begin
                    u_monitor.zone_mode[channel] = int'(setup[index][95:64]);
                    zone_counter[channel] = int'(setup[index][63:32]);
                    zone_multiplier[channel] = int'(setup[index][31:0]);
                end
                OP_PARAM: params[channel] = int'(setup[index][95:64]);
                default: ;
            endcase
        end

        // lane words valid from the end of the 930 ps input budget, clock high for 900 ps
        if (params[PARAM_LATE_WORDS] != 0) begin
            g_lanes[0].u_driver.late_words(0.93, 0.9);
            g_lanes[1].u_driver.late_words(0.93, 0.9);
            g_lanes[2].u_driver.late_words(0.93, 0.9);
            g_lanes[3].u_driver.late_words(0.93, 0.9);
            $display("lane words valid from 930 ps after the rising edge, lane clocks high for 900 ps");
        end
        $display("case %s: %0d setup lines, %0d expected results, %0d summaries, %0d slots", test_name, setup_count,
                 u_monitor.expected_count, summary_count, stream_length());
    endtask

    task automatic configure_lanes(input int channel, input logic [127:0] line);
        real ppm;
        int skew;
        real phase0;
        real phase1;
        ppm = real'($signed(line[95:64])) / 1000.0;
        skew = $signed(line[63:32]);
        phase0 = real'(line[31:16]) / 1000.0;
        phase1 = real'(line[15:0]) / 1000.0;
        case (channel)
            0: g_lanes[0].u_driver.configure(ppm, skew, phase0, phase1);
            1: g_lanes[1].u_driver.configure(ppm, skew, phase0, phase1);
            2: g_lanes[2].u_driver.configure(ppm, skew, phase0, phase1);
            default: g_lanes[3].u_driver.configure(ppm, skew, phase0, phase1);
        endcase
    endtask

    task automatic check_signature(input int channel, input logic [127:0] line);
        logic [31:0] lane0;
        logic [31:0] lane1;
        int length;
        case (channel)
            0: begin lane0 = g_lanes[0].u_driver.signatures[0]; lane1 = g_lanes[0].u_driver.signatures[1]; length = g_lanes[0].u_driver.length(); end
            1: begin lane0 = g_lanes[1].u_driver.signatures[0]; lane1 = g_lanes[1].u_driver.signatures[1]; length = g_lanes[1].u_driver.length(); end
            2: begin lane0 = g_lanes[2].u_driver.signatures[0]; lane1 = g_lanes[2].u_driver.signatures[1]; length = g_lanes[2].u_driver.length(); end
            default: begin lane0 = g_lanes[3].u_driver.signatures[0]; lane1 = g_lanes[3].u_driver.signatures[1]; length = g_lanes[3].u_driver.length(); end
        endcase
        if (lane0 != line[95:64] || lane1 != line[63:32] || length != int'(line[31:0])) begin
            fail($sformatf("channel %0d stream decodes to %08h %08h over %0d slots, generator wrote %08h %08h over %0d",
                           channel, lane0, lane1, length, line[95:64], line[63:32], line[31:0]));
        end
    endtask

    // Every counter, for a run with +dump
    task automatic dump_counters();
        logic [31:0] data;
        string line;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            line = $sformatf("channel %0d:", channel);
            for (int index = 0; index < 4; index++) begin
                read_register(CHANNEL_COUNTERS + 16'(16 * channel + 4 * index), data);
                line = {line, $sformatf(" %0d", data)};
            end
            read_register(LATE_DROP + 16'(4 * channel), data);
            line = {line, $sformatf(" late %0d", data)};
            $display("%s", line);
        end
        for (int index = 0; index < 4; index++) begin
            read_register(RESULT_DROP + 16'(4 * index), data);
            $display("counter %03h: %0d", RESULT_DROP + 16'(4 * index), data);
        end
        read_register(STATUS, data);
        $display("STATUS %08h", data);
        read_register(IRQ_STATUS, data);
        $display("IRQ_STATUS %08h", data);
    endtask

    // Registers, counters, zones and the burst table after the traffic
    task automatic final_checks();
        logic [31:0] data;
        int missing;
        int dropped;
        int drop_counters;

        for (int index = 0; index < setup_count; index++) begin
            if (int'(setup[index][127:120]) == OP_CHECK) begin
                check_register(16'(setup[index][95:64]), setup[index][63:32], setup[index][31:0], "final");
            end
        end
        read_register(TRIGGERS, data);
        if (data != 32'(u_monitor.trigger_pulses)) begin
            fail($sformatf("TRIGGERS reads %0d, %0d trigger pulses seen", data, u_monitor.trigger_pulses));
        end

        missing = u_monitor.missing();
        if (missing != 0) begin
            fail($sformatf("%0d expected results never arrived (matched up to entry %0d of %0d)", missing,
                           u_monitor.position, u_monitor.expected_count));
        end

        // results missing in each zone against the block's own counts
        for (int zone = 1; zone < 128; zone++) begin
            if (u_monitor.zone_mode[zone] == 0) begin
                continue;
            end
            if (zone_multiplier[zone] != 0) begin
                read_register(16'(zone_counter[zone]), data);
                if (u_monitor.zone_skipped[zone] != zone_multiplier[zone] * int'(data)) begin
                    fail($sformatf("zone %0d lost %0d results while register %03h counts %0d", zone,
                                   u_monitor.zone_skipped[zone], zone_counter[zone], data));
                end
            end
            if (u_monitor.zone_mode[zone] == 3 && u_monitor.zone_skipped[zone] != 0 && u_monitor.zone_after[zone] == 0) begin
                fail($sformatf("zone %0d lost its results from entry %0d on and never resumed", zone,
                               u_monitor.zone_skip_start[zone]));
            end
        end
        if (params[PARAM_VIOLATIONS_SEEN] != 0) begin
            read_register(VIOLATIONS, data);
            if (data != 32'(u_monitor.violations_seen)) begin
                fail($sformatf("VIOLATIONS reads %0d, %0d violating results seen", data, u_monitor.violations_seen));
            end
        end

        // records lost anywhere on the way
        if (params[PARAM_DROP_FIGURE] != 0) begin
            drop_counters = 0;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                read_register(CHANNEL_COUNTERS + 16'(16 * channel + 8), data);
                drop_counters += int'(data);
                read_register(CHANNEL_COUNTERS + 16'(16 * channel + 12), data);
                drop_counters += int'(data);
                read_register(LATE_DROP + 16'(4 * channel), data);
                drop_counters += int'(data);
            end
            read_register(RESULT_DROP, data);
            drop_counters += int'(data);
            dropped = missing + (u_monitor.matching ? 0 : u_monitor.expected_count - u_monitor.position)
                      + drop_counters;
            $display("FIGURE records_dropped %0d", dropped);
        end

        // merge rate and the stopped result stream
        if (params[PARAM_MERGE_ZONE] != 0) begin
            check_gap(params[PARAM_MERGE_ZONE]);
        end

        // burst table after a last swap
        if (params[PARAM_FINAL_TABLE] != 0) begin
            int count;
            int base;
            count = params[PARAM_FINAL_TABLE] & 16'hFFFF;
            base = params[PARAM_FINAL_TABLE] >>> 16;
            count = count - 1;
            write_register(COMMAND, 32'h1);
            check_register(READ_COUNT, 32'hFFFF_FFFF, 32'(count), "READ_COUNT after the last swap");
            if (params[PARAM_TABLE_SAMPLE] != 0 && count > 2 * params[PARAM_TABLE_SAMPLE]) begin
                check_table(0, params[PARAM_TABLE_SAMPLE], base);
                check_table(count - params[PARAM_TABLE_SAMPLE], params[PARAM_TABLE_SAMPLE], base);
            end else begin
                check_table(0, count, base);
            end
        end

        if (params[PARAM_TRIGGER_FIGURE] != 0) begin
            $display("FIGURE trigger_latency_cycles %0d", u_monitor.worst_latency);
        end
    endtask

    task automatic check_gap(input int zone);
        logic [31:0] drops;
        read_register(RESULT_DROP, drops);
        $display("merge: %0d results in the measured window, result FIFO took %0d words before dropping %0d words",
                 merge_rate, u_monitor.zone_before[zone] / 2, drops);
        if (merge_rate < 0) begin
            fail("merge rate was never measured");
        end else begin
            $display("FIGURE merge_records_per_kcycle %0d", merge_rate);
        end
        if (drops == 0) begin
            fail("no result word was dropped with res_ready low");
        end
        if (u_monitor.zone_before[zone] % 2 != 0 || u_monitor.zone_before[zone] < 32) begin
            fail($sformatf("result port kept %0d results before dropping, expected at least 16 full words",
                           u_monitor.zone_before[zone]));
        end
    endtask

    // Scan mode takes the functional clocks away from cfg_clk_out and gives them back
    task automatic scan_clock_check();
        int rises;
        logic previous;

        // Switch only while core_clk and cfg_clk_out are low, so that no domain sees an extra edge, and
        // only with no AXI response up, because the bench master would take a frozen one again each cycle.
        wait_cycles(8);
        do begin
            @(negedge core_clk);
        end while (cfg_clk_out !== 1'b0 || axi_rvalid !== 1'b0 || axi_bvalid !== 1'b0);
        scan_mode = 1'b1;
        $display("scan mode on at core cycle %0d", core_cycle);
        repeat (16) begin
            @(posedge core_clk);
            #(period_ns / 4.0);
            if (cfg_clk_out !== scan_clk) begin
                fail($sformatf("cfg_clk_out is %b in scan mode with scan_clk at %b", cfg_clk_out, scan_clk));
            end
        end
        @(negedge core_clk);
        if (cfg_clk_out !== 1'b0) begin
            fail("cfg_clk_out left low before scan mode ends");
        end
        scan_mode = 1'b0;

        // the divider runs on from where it stopped
        rises = 0;
        previous = cfg_clk_out;
        repeat (32) begin
            @(posedge core_clk);
            #(period_ns / 4.0);
            if (cfg_clk_out === 1'b1 && previous === 1'b0) begin
                rises++;
            end
            previous = cfg_clk_out;
        end
        if (rises != 16) begin
            fail($sformatf("cfg_clk_out rose %0d times in 32 core cycles after scan mode, expected 16", rises));
        end
        check_register(ID, 32'hFFFF_FFFF, 32'h5654_4945, "ID after scan mode");
        $display("scan mode off, cfg_clk_out rose %0d times in 32 core cycles", rises);
    endtask

    // Case list from +test=first,second,...
    string case_names [$];

    task automatic read_case_list();
        string list;
        int first;
        if (!$value$plusargs("test=%s", list)) begin
            list = "workload";
        end
        first = 0;
        for (int position = 0; position <= list.len(); position++) begin
            if (position == list.len() || list[position] == ",") begin
                if (position > first) begin
                    case_names.push_back(list.substr(first, position - 1));
                end
                first = position + 1;
            end
        end
        if (case_names.size() == 0) begin
            fail($sformatf("no case in +test=%s", list));
        end
    endtask

    // Watchdog, moved on at the start of every case
    real limit_ns = 0.0;
    real deadline_ns = 0.0;

    initial begin
        wait (deadline_ns > 0.0);
        while ($realtime < deadline_ns) begin
            #1000;
        end
        $display("ERROR watchdog: %s still running after %0.0f ns", test_name, limit_ns);
        $display("BENCH FAIL");
        $finish;
    end

    // One case from the release of its reset to its final checks
    task automatic run_case();
        int drain;

        wait_cycles(34);
        rst_n = 1'b1;
        wait_cycles(9);
        in_reset = 1'b0;
        check_known("after the case reset");
        check_register(ID, 32'hFFFF_FFFF, 32'h5654_4945, "ID");
        register_map();

        // configuration, channel enables last
        for (int index = 0; index < setup_count; index++) begin
            if (int'(setup[index][127:120]) == OP_WRITE) begin
                write_register(16'(setup[index][95:64]), setup[index][63:32]);
            end
        end
        u_monitor.set_strict(params[PARAM_STRICT] != 0);

        // traffic
        // Poll the lane resets, since a wait on function calls miscompiles in Verilator with split output
        while (g_lanes[0].u_driver.any_reset() || g_lanes[1].u_driver.any_reset()
               || g_lanes[2].u_driver.any_reset() || g_lanes[3].u_driver.any_reset()) begin
            @(negedge core_clk);
        end
        @(negedge core_clk);
        g_lanes[0].u_driver.start();
        g_lanes[1].u_driver.start();
        g_lanes[2].u_driver.start();
        g_lanes[3].u_driver.start();
        $display("traffic starts at %0t", $time);
        for (int index = 0; index < setup_count; index++) begin
            if (int'(setup[index][127:120]) == OP_EVENT) begin
                run_event(setup[index]);
            end
        end
        while (!streams_done()) begin
            @(negedge core_clk);
        end
        drain = (params[PARAM_DRAIN_SLOTS] != 0) ? params[PARAM_DRAIN_SLOTS] : 40;
        wait_cycles(3 * drain);
        $display("traffic ends at %0t, %0d words with %0d results", $time, u_monitor.words, u_monitor.results);

        if ($test$plusargs("dump")) begin
            dump_counters();
        end
        final_checks();
        if (params[PARAM_SCAN] != 0) begin
            scan_clock_check();
        end
        if (block_resets != 0) begin
            $display("%0d block resets, %0d of them in the cfg_clk_out phase that the divider clear stretches",
                     block_resets, stretched_resets);
        end
    endtask

    // Main sequence
    // Every case after the first starts with the block and all lanes in reset, and the monitor, drivers
    // and bench counters reloaded while the ports are quiet.
    initial begin
        int errors;
        int earlier_errors;

        res_ready = 1'b1;
        read_case_list();
        foreach (case_names[number]) begin
            test_name = case_names[number];
            earlier_errors = bench_errors + axi_errors + monitor_errors;
            // reset with every lane reset; outputs are judged once it has acted
            if (number == 0) begin
                load_case();
                rst_n = 1'b0;
                wait_cycles(6);
                in_reset = 1'b1;
                u_monitor.armed = 1;
                u_axi.armed = 1;
            end else begin
                @(negedge core_clk);
                rst_n = 1'b0;
                restart_lanes();
                wait_cycles(6);
                in_reset = 1'b1;
                load_case();
            end
            limit_ns = 40000.0 + real'(stream_length()) * 2.2;
            deadline_ns = $realtime + limit_ns;
            run_case();
            errors = bench_errors + axi_errors + monitor_errors - earlier_errors;
            $display("%s: %0d results, %0d trigger pulses, %0d errors", test_name, u_monitor.results,
                     u_monitor.trigger_pulses, errors);
        end

        errors = bench_errors + axi_errors + monitor_errors;
        $display("FIGURE cycles %0d", core_cycle);
        if (case_names.size() > 1) begin
            $display("%0d cases, %0d errors", case_names.size(), errors);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
