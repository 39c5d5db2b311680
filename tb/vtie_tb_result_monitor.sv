// Result stream monitor and scoreboard
`timescale 1ns / 1ps

module vtie_tb_result_monitor (
    input  logic        core_clk,
    input  logic        res_valid,
    input  logic [63:0] res_data,
    output logic        res_ready,
    input  logic        trigger,
    input  logic        quiet,
    output int          errors
);

    localparam int MAX_RESULTS = 16384;
    localparam logic [39:0] BARRIER = 40'hFF_0000_0000;
    localparam int ZONE_TAIL = 1;
    localparam int ZONE_TAIL_ANY = 2;
    localparam int ZONE_GAP = 3;
    localparam int STATE_OPEN = 0;
    localparam int STATE_SKIPPING = 1;
    localparam int STATE_RESUMED = 2;
    localparam int PRINT_LIMIT = 12;

    logic [63:0] packed_lines [MAX_RESULTS];
    logic [39:0] expected [MAX_RESULTS];
    int  expected_count = 0;
    int  position = 0;
    int  zone_mode [256];
    int  zone_state [256];
    int  zone_skipped [256];
    int  zone_before [256];
    int  zone_after [256];
    int  zone_skip_start [256];
    bit  zone_resume [256];

    longint cycle = 0;
    int  results = 0;
    int  words = 0;
    int  trigger_pulses = 0;
    int  triggering_words = 0;
    int  violations_seen = 0;
    int  worst_latency = 0;
    int  printed = 0;
    bit  strict = 0;
    int  strict_holdoff = 0;
    logic [1:0] trigger_enable = 2'b00;
    bit  history [16];
    bit  matching = 1;
    logic [31:0] partner;
    bit  armed = 0;
    bit  trace = 0;
    longint trace_first = 0;
    longint trace_last = -1;

    bit  rate_armed = 0;
    int  rate_skip = 0;
    int  rate_window = 0;
    int  rate_count = 0;
    bit  rate_done = 0;

    // Expected results: value in zigzag form, six flag bits, and a zone byte when bit 0 is set
    function automatic logic [39:0] unpack(input logic [63:0] line);
        logic [7:0]  zone;
        logic [63:0] rest;
        logic [63:0] code;
        longint      value;
        if (line[0]) begin
            zone = line[8:1];
            rest = line >> 9;
        end else begin
            zone = 8'h00;
            rest = line >> 1;
        end
        if (zone == 8'hFF) begin
            return BARRIER;
        end
        code = rest >> 6;
        value = code[0] ? -longint'((code + 64'd1) >> 1) : longint'(code >> 1);
        return {zone, 1'b1, rest[5:0], 25'(value)};
    endfunction

    task automatic load(input string path);
        foreach (packed_lines[index]) begin
            packed_lines[index] = '1;
        end
        $readmemh(path, packed_lines);
        expected_count = 0;
        while (expected_count < MAX_RESULTS && packed_lines[expected_count] != '1) begin
            expected[expected_count] = unpack(packed_lines[expected_count]);
            expected_count++;
        end
        position = 0;

        // start every count of the case from zero
        results = 0;
        words = 0;
        trigger_pulses = 0;
        triggering_words = 0;
        violations_seen = 0;
        worst_latency = 0;
        printed = 0;
        strict = 0;
        strict_holdoff = 0;
        trigger_enable = 2'b00;
        matching = 1;
        partner = 32'h0;
        rate_armed = 0;
        rate_skip = 0;
        rate_window = 0;
        rate_count = 0;
        rate_done = 0;
        foreach (history[index]) begin
            history[index] = 0;
        end
        foreach (zone_mode[index]) begin
            zone_mode[index] = 0;
            zone_state[index] = STATE_OPEN;
            zone_skipped[index] = 0;
            zone_before[index] = 0;
            zone_after[index] = 0;
            zone_skip_start[index] = -1;
            zone_resume[index] = 0;
        end
        for (int index = 0; index < expected_count; index++) begin
            if (expected[index] != BARRIER && expected[index][39]) begin
                zone_resume[expected[index][38:32]] = 1;
            end
        end
    endtask

    function automatic void report(input string text);
        errors++;
        if (printed < PRINT_LIMIT) begin
            $display("ERROR %s (cycle %0d, %0t)", text, cycle, $time);
        end
        printed++;
    endfunction

    function automatic bit same(input logic [39:0] entry, input logic [31:0] actual);
        if (zone_mode[entry[38:32]] == ZONE_TAIL_ANY) begin
            return actual[31] && actual[29:28] == entry[29:28];
        end
        return actual == entry[31:0];
    endfunction

    // Resume a gap only where the second result of the word follows as well
    // A lone value such as the TIE of a given strobe edge recurs in every burst, so its first
    // equal entry can still lie inside the gap. Entries of other optional zones may come between.
    function automatic bit partner_follows(input int entry, input int zone);
        int next_zone;
        if (partner == 32'h0) begin
            return 1;
        end
        for (int index = entry + 1; index < expected_count; index++) begin
            if (expected[index] == BARRIER) begin
                return 0;
            end
            if (same(expected[index], partner)) begin
                return 1;
            end
            next_zone = int'(expected[index][38:32]);
            if (next_zone == 0 || next_zone == zone) begin
                return 0;
            end
        end
        return 0;
    endfunction

    // Match one result against the expected sequence, skipping optional entries
    function automatic void match(input logic [31:0] actual);
        int zone;
        bit resume;
        if (!matching) begin
            return;
        end
        forever begin
            if (position >= expected_count) begin
                report($sformatf("unexpected result %08h after the last expected one (%0d)", actual, expected_count));
                matching = 0;
                return;
            end
            if (expected[position] == BARRIER) begin
                report($sformatf("result %08h arrived where a reset was expected (entry %0d)", actual, position));
                matching = 0;
                return;
            end
            zone = int'(expected[position][38:32]);
            resume = expected[position][39];
            if (zone == 0) begin
                if (expected[position][31:0] != actual) begin
                    report($sformatf("result %0d is %08h, expected %08h", position, actual, expected[position][31:0]));
                    if (position + 1 < expected_count) begin
                        $display("      following expected entries %010h %010h %010h", expected[position + 1],
                                 expected[position + 2], expected[position + 3]);
                    end
                    matching = 0;
                    return;
                end
                position++;
                return;
            end
            if (zone_mode[zone] != ZONE_GAP && zone_state[zone] == STATE_SKIPPING) begin
                zone_skipped[zone]++;
                position++;
                continue;
            end
            if (same(expected[position], actual)
                && !(zone_mode[zone] == ZONE_GAP && zone_state[zone] == STATE_SKIPPING && zone_resume[zone] && !resume)
                && !(zone_mode[zone] == ZONE_GAP && zone_state[zone] == STATE_SKIPPING && !partner_follows(position, zone))) begin
                if (zone_state[zone] == STATE_SKIPPING) begin
                    zone_state[zone] = STATE_RESUMED;
                end
                if (zone_state[zone] == STATE_OPEN) begin
                    zone_before[zone]++;
                end else begin
                    zone_after[zone]++;
                end
                position++;
                return;
            end
            if (zone_mode[zone] == ZONE_GAP && zone_state[zone] == STATE_RESUMED) begin
                report($sformatf("second gap in zone %0d at entry %0d (result %08h, expected %08h)", zone, position,
                                 actual, expected[position][31:0]));
                matching = 0;
                return;
            end
            if (zone_state[zone] == STATE_OPEN) begin
                zone_skip_start[zone] = position;
            end
            zone_state[zone] = STATE_SKIPPING;
            zone_skipped[zone]++;
            position++;
        end
    endfunction

    // Skip what a reset may have lost, up to its barrier
    function automatic void barrier();
        int zone;
        while (position < expected_count && expected[position] != BARRIER) begin
            zone = int'(expected[position][38:32]);
            if (zone == 0 && matching) begin
                report($sformatf("result %0d (%08h) never arrived before the reset", position, expected[position][31:0]));
            end
            if (zone != 0) begin
                zone_skipped[zone]++;
            end
            position++;
        end
        if (position >= expected_count) begin
            report("no reset barrier left in the expected results");
        end else begin
            position++;
        end
    endfunction

    // Every required entry must have arrived
    function automatic int missing();
        int count;
        count = 0;
        for (int index = position; index < expected_count; index++) begin
            if (expected[index] == BARRIER) begin
                continue;
            end
            if (expected[index][38:32] == 0) begin
                count++;
            end else begin
                zone_skipped[expected[index][38:32]]++;
            end
        end
        return count;
    endfunction

    function automatic bit needs_trigger(input logic [63:0] word);
        bit need;
        need = 0;
        for (int half = 0; half < 2; half++) begin
            if (word[32 * half + 31] && word[32 * half + 25]) begin
                if (word[32 * half + 30] ? trigger_enable[1] : trigger_enable[0]) begin
                    need = 1;
                end
            end
        end
        return need;
    endfunction

    task automatic set_strict(input bit value);
        strict = value;
        strict_holdoff = 12;
    endtask

    task automatic measure_rate(input int window, output int count);
        rate_window = window;
        rate_skip = 8;
        rate_count = 0;
        rate_done = 0;
        rate_armed = 1;
        wait (rate_done);
        count = rate_count;
    endtask

    // Sample once per core cycle, half a cycle after the rising edge
    always @(negedge core_clk) begin
        bit present;
        bit need;
        bit seen;
        int latency;
        int halves;
        logic [63:0] word;

        // judge nothing before the first reset has acted
        if (armed) begin
            present = (res_valid === 1'b1) && (res_ready === 1'b1);
            if (cycle >= trace_first && cycle <= trace_last) begin
                $display("cycle %0d: res_valid %b res_ready %b res_data %016h trigger %b", cycle, res_valid, res_ready,
                         res_data, trigger);
            end
            word = res_data;
            history[cycle % 16] = (trigger === 1'b1);
            if (trigger === 1'b1) begin
                trigger_pulses++;
            end

            if (quiet && (res_valid !== 1'b0 || trigger !== 1'b0)) begin
                report($sformatf("result stream or trigger active in reset (res_valid %b trigger %b)", res_valid, trigger));
            end

            // stream words
            halves = 0;
            if (present) begin
                words++;
                if (!word[31]) begin
                    report($sformatf("stream word %016h has no first result", word));
                end
                for (int half = 0; half < 2; half++) begin
                    if (word[32 * half +: 32] != 32'h0) begin
                        if (!word[32 * half + 31]) begin
                            report($sformatf("stream word %016h half %0d is neither null nor valid", word, half));
                        end
                        if (trace) begin
                            $display("result %0d cycle %0d: %08h (expected entry %0d %010h)", results, cycle, word[32 * half +: 32], position, expected[position]);
                        end
                        halves++;
                        results++;
                        if (word[32 * half + 25]) begin
                            violations_seen++;
                        end
                        partner = (half == 0) ? word[63:32] : 32'h0;
                        match(word[32 * half +: 32]);
                    end
                end
            end

            // trigger two cycles ahead of the pair's word
            need = present && needs_trigger(word);
            if (need) begin
                triggering_words++;
            end
            if (strict_holdoff > 0) begin
                strict_holdoff--;
            end else if (strict) begin
                seen = history[(cycle + 14) % 16];
                if (need || seen) begin
                    latency = 99;
                    if (need && seen) begin
                        latency = 6;
                    end else if (need) begin
                        for (int back = 1; back <= 8; back++) begin
                            if (history[(cycle + 16 - back) % 16] && latency == 99) begin
                                latency = 8 - back;
                            end
                        end
                    end
                    if (need != seen) begin
                        report($sformatf("trigger %0s word %016h (trigger two cycles earlier %b, latency seen %0d)",
                                         need ? "missing for" : "without a violation in", word, seen, latency));
                    end
                    if (need && latency > worst_latency) begin
                        worst_latency = latency;
                    end
                end
            end

            // merge rate window
            if (rate_armed) begin
                if (rate_skip == 8 && !present) begin
                    // wait for the first word
                end else if (rate_skip > 0) begin
                    rate_skip--;
                end else if (rate_window > 0) begin
                    rate_count += halves;
                    rate_window--;
                end else begin
                    rate_armed = 0;
                    rate_done = 1;
                end
            end
        end
        cycle = cycle + 1;
    end

    initial begin
        errors = 0;
        trace = $test$plusargs("trace");
        void'($value$plusargs("trace_from=%d", trace_first));
        void'($value$plusargs("trace_to=%d", trace_last));
        res_ready = 1'b1;
        foreach (history[index]) begin
            history[index] = 0;
        end
    end

endmodule
