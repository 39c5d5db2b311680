// Channel lane driver
`timescale 1ns / 1ps

module vtie_tb_lane_driver (
    output logic        lane0_clk,
    output logic        lane1_clk,
    output logic        lane0_rst_n,
    output logic        lane1_rst_n,
    output logic [31:0] lane0_data,
    output logic [31:0] lane1_data,
    output logic        lane0_ctrl,
    output logic        lane1_ctrl,
    output int          slot
);

    localparam int MAX_ENTRIES = 16384;

    localparam int KIND_EDGE = 0;
    localparam int KIND_ALIGN = 2;
    localparam int KIND_IDLE = 3;
    localparam int KIND_RAW = 4;
    localparam int KIND_STEP = 5;
    localparam int KIND_IDLE_STEP = 6;
    localparam int KIND_END = 7;

    logic [71:0] entries [MAX_ENTRIES];
    logic [32:0] words [2][$];
    logic [31:0] signatures [2];

    real period_ns = 2.0;
    real phase_ns [2] = '{0.0, 0.0};
    int  delay [2] = '{0, 0};
    bit  started = 0;
    int  index [2] = '{-1, -1};
    int  reset_request [2] = '{0, 0};
    int  release_request [2] = '{-1, -1};
    int  stop_request [2] = '{0, 0};
    bit  in_reset [2] = '{1, 1};
    bit  stopped [2] = '{0, 0};
    bit  running = 0;
    int  generation = 0;
    real valid_ns = 0.0;
    real high_ns = 1.0;

    // CRC-8 of one word, bit 31 first
    function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [31:0] word);
        logic [7:0] state;
        logic feedback;
        state = crc;
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
            feedback = state[7] ^ word[bit_index];
            state = {state[6:0], 1'b0};
            if (feedback) begin
                state = state ^ 8'h07;
            end
        end
        return state;
    endfunction

    function automatic logic [7:0] next_crc(input logic [7:0] crc, input logic [32:0] word);
        if (!word[32]) begin
            return crc8(crc, word[31:0]);
        end
        if (word[31:24] == 8'hBC) begin
            return 8'h00;
        end
        return crc;
    endfunction

    function automatic logic [31:0] next_signature(input logic [31:0] state, input logic [32:0] word);
        return {state[30:0], state[31]} ^ word[31:0] ^ (word[32] ? 32'h9E3779B9 : 32'h0);
    endfunction

    // Decode the compact stream of one channel
    task automatic load(input string path);
        logic [68:0] payload;
        logic [63:0] code;
        logic [55:0] time_value;
        logic [55:0] step;
        logic [43:0] count;
        logic [7:0]  crc [2];
        logic [32:0] pair [2];
        longint      delta;
        int          kind;

        foreach (entries[position]) begin
            entries[position] = '1;
        end
        $readmemh(path, entries);
        words[0].delete();
        words[1].delete();
        time_value = '0;
        step = '0;
        count = '0;
        crc[0] = '0;
        crc[1] = '0;
        signatures[0] = '0;
        signatures[1] = '0;

        for (int position = 0; position < MAX_ENTRIES; position++) begin
            kind = int'(entries[position][2:0]);
            payload = entries[position][71:3];
            if (kind == KIND_END) begin
                break;
            end
            if (kind == KIND_STEP) begin
                step = payload[55:0];
                continue;
            end
            case (kind)
                KIND_EDGE: begin
                    code = payload[64:1];
                    delta = code[0] ? -longint'((code + 64'd1) >> 1) : longint'(code >> 1);
                    time_value = time_value + step + 56'(delta);
                    pair[0] = {1'b0, 7'b0, payload[0], time_value[55:32]};
                    pair[1] = {1'b0, time_value[31:0]};
                end
                KIND_ALIGN: begin
                    pair[0] = {1'b1, 8'hBC, 16'h0, crc[0]};
                    pair[1] = {1'b1, 8'hBC, 16'h0, crc[1]};
                end
                KIND_IDLE, KIND_IDLE_STEP: begin
                    count = (kind == KIND_IDLE) ? payload[43:0] : count + payload[43:0];
                    pair[0] = {1'b1, 8'h1C, count[43:20]};
                    pair[1] = {1'b1, 8'h1C, 4'h0, count[19:0]};
                end
                KIND_RAW: begin
                    pair[0] = {payload[65], payload[64:33]};
                    pair[1] = {payload[32], payload[31:0]};
                end
                default: begin
                    $error("lane driver: bad entry kind %0d at line %0d of %s", kind, position, path);
                end
            endcase
            for (int lane = 0; lane < 2; lane++) begin
                crc[lane] = next_crc(crc[lane], pair[lane]);
                signatures[lane] = next_signature(signatures[lane], pair[lane]);
                words[lane].push_back(pair[lane]);
            end
        end
        if (words[0].size() == 0) begin
            $error("lane driver: no entries in %s", path);
        end
    endtask

    // Lane clocks, phases and skew
    task automatic configure(input real ppm, input int skew, input real phase0_ns, input real phase1_ns);
        period_ns = 2.0 / (1.0 + ppm * 1.0e-6);
        phase_ns[0] = phase0_ns;
        phase_ns[1] = phase1_ns;
        delay[0] = (skew < 0) ? -skew : 0;
        delay[1] = (skew > 0) ? skew : 0;
        running = 1;
    endtask

    // Words valid only from valid_after_ns after the rising edge, with the clock high for high_phase_ns
    task automatic late_words(input real valid_after_ns, input real high_phase_ns);
        valid_ns = valid_after_ns;
        high_ns = high_phase_ns;
    endtask

    task automatic start();
        started = 1;
    endtask

    // Both lanes back to reset with the clocks low, until configure starts the next case
    task automatic restart();
        running = 0;
        started = 0;
        generation++;
        index = '{-1, -1};
        reset_request = '{0, 0};
        release_request = '{-1, -1};
        stop_request = '{0, 0};
        in_reset = '{1, 1};
        stopped = '{0, 0};
        valid_ns = 0.0;
        high_ns = 1.0;
        slot = -1;
    endtask

    function automatic int length();
        return words[0].size();
    endfunction

    function automatic bit done();
        return started && index[0] >= words[0].size() && index[1] >= words[1].size();
    endfunction

    // Reset requests act at the next falling lane clock edge
    task automatic lane_reset(input int mask, input int cycles);
        for (int lane = 0; lane < 2; lane++) begin
            if (mask[lane]) begin
                reset_request[lane] = cycles;
            end
        end
    endtask

    task automatic clock_stop(input int mask, input int cycles);
        for (int lane = 0; lane < 2; lane++) begin
            if (mask[lane]) begin
                stop_request[lane] = cycles;
            end
        end
    endtask

    // Reset held until the write side has discarded the word at a given stream position
    task automatic lane_reset_through(input int mask, input int last_discarded);
        for (int lane = 0; lane < 2; lane++) begin
            if (mask[lane]) begin
                release_request[lane] = last_discarded;
            end
        end
    endtask

    function automatic bit any_reset();
        return in_reset[0] || in_reset[1];
    endfunction

    // Past the end the front end keeps sending markers of its running count, 4 samples a slot
    function automatic logic [32:0] word_at(input int lane, input int position);
        logic [32:0] last [2];
        logic [43:0] count;
        if (position < 0 || words[lane].size() == 0) begin
            return 33'h0;
        end
        if (position < words[lane].size()) begin
            return words[lane][position];
        end
        last[0] = words[0][words[0].size() - 1];
        last[1] = words[1][words[1].size() - 1];
        count = {last[0][23:0], last[1][19:0]} + 44'(4 * (position - words[lane].size() + 1));
        if (lane == 0) begin
            return {1'b1, 8'h1C, count[43:20]};
        end
        return {1'b1, 8'h1C, 4'h0, count[19:0]};
    endfunction

    task automatic drive(input int lane, input logic clock, input logic reset_n, input logic [32:0] word);
        if (lane == 0) begin
            lane0_clk = clock;
            lane0_rst_n = reset_n;
            lane0_ctrl = word[32];
            lane0_data = word[31:0];
        end else begin
            lane1_clk = clock;
            lane1_rst_n = reset_n;
            lane1_ctrl = word[32];
            lane1_data = word[31:0];
        end
    endtask

    // One lane: data and reset change on the falling edge, the receiver samples on the rising edge
    // A restart ends the case's clock at its next step, and the next configure sets a new time origin.
    task automatic run_lane(input int lane);
        real    origin_ns;
        real    edge_ns;
        longint cycle;
        longint base;
        longint reset_until;
        longint stop_until;
        bit     have_base;
        int     epoch;
        logic   reset_n;
        logic   level;
        logic [32:0] word;

        forever begin
            reset_n = 1'b0;
            level = 1'b0;
            word = 33'h0;
            drive(lane, level, reset_n, word);
            wait (running);
            epoch = generation;
            origin_ns = $realtime;
            cycle = 1;
            have_base = 0;
            base = 0;
            reset_until = 10;
            stop_until = 0;
            while (epoch == generation) begin
                edge_ns = origin_ns + phase_ns[lane] + real'(cycle) * period_ns;

                // Late words turn invalid just after the rising edge and settle at the end of the input
                // budget, and the clock falls in between. A capture on the falling edge then takes an
                // inverted word.
                if (valid_ns > 0.0) begin
                    #(edge_ns - period_ns + 0.05 - $realtime);
                    if (epoch != generation) break;
                    drive(lane, level, reset_n, ~word);
                    #(edge_ns - period_ns + high_ns - $realtime);
                    if (epoch != generation) break;
                    level = 1'b0;
                    drive(lane, level, reset_n, ~word);
                    #(edge_ns - period_ns + valid_ns - $realtime);
                end else begin
                    #(edge_ns - period_ns / 2.0 - $realtime);
                end
                if (epoch != generation) break;

                // requests from the sequencer
                if (reset_request[lane] > 0) begin
                    reset_until = cycle + longint'(reset_request[lane]);
                    reset_request[lane] = 0;
                end

                // The write side sees lane_rst_n rise two lane edges late and skips the word sampled at the
                // second edge, so the reset is released one cycle ahead of the last word to drop.
                if (release_request[lane] >= 0) begin
                    reset_until = base + longint'(release_request[lane]) - 1;
                    if (!have_base || reset_until - cycle < 8) begin
                        $error("lane driver: lane %0d reset through word %0d is low for less than 8 cycles", lane,
                               release_request[lane]);
                    end
                    release_request[lane] = -1;
                end
                if (stop_request[lane] > 0) begin
                    stop_until = cycle + longint'(stop_request[lane]);
                    stop_request[lane] = 0;
                end
                reset_n = (cycle >= reset_until) ? 1'b1 : 1'b0;
                in_reset[lane] = !reset_n;
                stopped[lane] = (cycle < stop_until);

                // stream position of this cycle
                if (started && !have_base) begin
                    base = cycle + longint'(delay[lane]);
                    have_base = 1;
                end
                index[lane] = have_base ? int'(cycle - base) : -1;
                word = have_base ? word_at(lane, index[lane]) : 33'h0;
                if (lane == 0) begin
                    slot = index[0];
                end
                level = 1'b0;
                drive(lane, level, reset_n, word);

                #(edge_ns - $realtime);
                if (epoch != generation) break;
                level = stopped[lane] ? 1'b0 : 1'b1;
                drive(lane, level, reset_n, word);
                cycle++;
            end
        end
    endtask

    initial begin
        slot = -1;
        lane0_clk = 1'b0;
        lane1_clk = 1'b0;
        lane0_rst_n = 1'b0;
        lane1_rst_n = 1'b0;
        lane0_data = '0;
        lane1_data = '0;
        lane0_ctrl = 1'b0;
        lane1_ctrl = 1'b0;
    end

    initial run_lane(0);
    initial run_lane(1);

endmodule
