// Burst classifier

module vtie_burst_classifier (
    input  logic        clk,
    input  logic        rst_n,

    // merge pair, cycle 0
    input  logic [1:0]  mrg_valid,
    input  logic [1:0]  mrg_channel0,
    input  logic [1:0]  mrg_channel1,
    input  logic [55:0] mrg_time0,
    input  logic [55:0] mrg_time1,

    // configuration
    input  logic [1:0]  cfg_strobe_channel,
    input  logic [31:0] cfg_gap,
    input  logic [31:0] cfg_split,
    input  logic [7:0]  cfg_edges,

    // classified pair, cycle 1
    output logic [1:0]  edge_valid,
    output logic [1:0]  edge_channel0,
    output logic [1:0]  edge_channel1,
    output logic [55:0] edge_time0,
    output logic [55:0] edge_time1,
    output logic [1:0]  edge_strobe,
    output logic [1:0]  edge_in_burst,
    output logic [1:0]  edge_start,
    output logic [1:0]  edge_read,
    output logic [1:0]  edge_close_before,

    // strobe history ahead of the pair, cycle 1
    output logic [55:0] strobe_last_time,
    output logic [55:0] strobe_previous_time,
    output logic [1:0]  strobe_seen
);

    typedef enum logic [1:0] {
        PHASE_OUTSIDE,
        PHASE_PREAMBLE,
        PHASE_BURST,
        PHASE_CLOSING
    } phase_t;

    typedef struct packed {
        phase_t phase;
        logic   read;
    } burst_state_t;

    typedef struct packed {
        logic in_burst;
        logic start;
        logic read;
        logic close_before;
    } slot_flags_t;

    typedef struct packed {
        slot_flags_t  flags;
        burst_state_t state;
    } slot_outcome_t;

    // Test the modular distance from earlier to later against gap and split
    //
    // The 56-bit difference is never formed. Each low test reduces its three operands to two
    // with one carry-save layer, so it costs one 34-bit carry chain, and the high 24 bits are
    // checked for a difference of 0 or 1 without carries. Returns {distance > gap,
    // distance >= split}.
    function automatic logic [1:0] spacing(
        input logic [55:0] later,
        input logic [55:0] earlier,
        input logic [31:0] gap,
        input logic [31:0] split
    );
        logic [31:0] later_low;
        logic [31:0] earlier_low;
        logic [23:0] later_high;
        logic [23:0] earlier_high;
        logic        borrow;
        logic        high_equal;
        logic        high_next;
        logic        high_zero;
        logic [31:0] gap_sum;
        logic [32:0] gap_carry;
        logic [1:0]  gap_top;
        logic [31:0] split_sum;
        logic [32:0] split_carry;
        logic [1:0]  split_top;
        logic        beyond_gap;
        logic        below_split;

        later_low = later[31:0];
        earlier_low = earlier[31:0];
        later_high = later[55:32];
        earlier_high = earlier[55:32];

        borrow = later_low < earlier_low;

        // Check later_high - earlier_high for 0 and for 1
        high_equal = later_high == earlier_high;
        high_next = (later_high[0] != earlier_high[0])
                  & ((later_high[23:1] ^ ~earlier_high[23:1]) == (later_high[22:0] | ~earlier_high[22:0]));
        high_zero = borrow ? high_next : high_equal;

        // Form later - earlier - gap - 1 + 2^33, the 1 entering through the free carry bit
        gap_sum = later_low ^ ~earlier_low ^ ~gap;
        gap_carry = {(later_low & ~earlier_low) | (later_low & ~gap) | (~earlier_low & ~gap), 1'b1};
        gap_top = 2'(({2'b00, gap_sum} + {1'b0, gap_carry}) >> 32);

        // Form split + earlier - later - 1 + 2^32
        split_sum = split ^ earlier_low ^ ~later_low;
        split_carry = {(split & earlier_low) | (split & ~later_low) | (earlier_low & ~later_low), 1'b0};
        split_top = 2'(({2'b00, split_sum} + {1'b0, split_carry}) >> 32);

        beyond_gap = ~high_zero | gap_top[1] | (borrow & gap_top[0]);
        below_split = high_zero & (borrow ? split_top[1] : split_top[0]);
        return {beyond_gap, ~below_split};
    endfunction

    // Advance the burst state by one edge
    //
    // After its last data strobe edge a burst stays open in PHASE_CLOSING, so that the DQ edges
    // of the last beat still count. The next strobe edge closes it and is itself outside.
    function automatic slot_outcome_t classify(
        input logic         valid,
        input logic         strobe,
        input logic         opens,
        input logic         long_preamble,
        input burst_state_t state,
        input logic         single_edge,
        input logic         final_edge
    );
        slot_outcome_t outcome;
        logic          open_burst;

        outcome = '0;
        outcome.state = state;
        open_burst = state.phase == PHASE_BURST | state.phase == PHASE_CLOSING;

        if (valid & ~strobe) begin
            outcome.flags.in_burst = open_burst;
            outcome.flags.read = open_burst & state.read;
        end

        if (valid & strobe) begin
            if (opens) begin
                outcome.flags.close_before = open_burst;
                outcome.state.phase = PHASE_PREAMBLE;
            end else if (state.phase == PHASE_PREAMBLE) begin
                outcome.flags.in_burst = 1'b1;
                outcome.flags.start = 1'b1;
                outcome.flags.read = long_preamble;
                outcome.state.phase = PHASE_BURST;
                if (single_edge) begin
                    outcome.state.phase = PHASE_CLOSING;
                end
                outcome.state.read = long_preamble;
            end else if (state.phase == PHASE_BURST) begin
                outcome.flags.in_burst = 1'b1;
                outcome.flags.read = state.read;
                if (final_edge) begin
                    outcome.state.phase = PHASE_CLOSING;
                end
            end else if (state.phase == PHASE_CLOSING) begin
                outcome.flags.close_before = 1'b1;
                outcome.state.phase = PHASE_OUTSIDE;
            end
        end

        return outcome;
    endfunction

    phase_t        phase;
    logic [7:0]    remaining;
    logic          read_burst;
    burst_state_t  burst_state;
    logic [55:0]   last_time;
    logic [55:0]   previous_time;
    logic [1:0]    seen;

    logic [1:0]    strobe;
    logic [1:0]    spacing0;
    logic [1:0]    spacing1_last;
    logic [1:0]    spacing1_slot0;
    logic [1:0]    spacing1;
    logic [1:0]    opens;
    logic          single_edge;
    logic [7:0]    remaining_next;
    slot_flags_t   flags0;
    slot_outcome_t outcome1;

    slot_outcome_t outcome0_option [2];
    slot_outcome_t outcome1_option [2][2];
    logic [7:0]    remaining_option [2][2];

    assign burst_state = {phase, read_burst};
    assign single_edge = cfg_edges == 8'd1;

    // Mark strobe edges
    assign strobe[0] = mrg_valid[0] & (mrg_channel0 == cfg_strobe_channel);
    assign strobe[1] = mrg_valid[1] & (mrg_channel1 == cfg_strobe_channel);

    // Measure spacing for both candidates of slot 1 and pick after the chains
    assign spacing0 = spacing(mrg_time0, last_time, cfg_gap, cfg_split);
    assign spacing1_last = spacing(mrg_time1, last_time, cfg_gap, cfg_split);
    assign spacing1_slot0 = spacing(mrg_time1, mrg_time0, cfg_gap, cfg_split);
    assign spacing1 = strobe[0] ? spacing1_slot0 : spacing1_last;

    // Open a preamble on a long gap or on the first strobe edge since reset
    assign opens[0] = seen == 2'd0 | spacing0[1];
    assign opens[1] = (seen == 2'd0 & ~strobe[0]) | spacing1[1];

    // Classify the pair for each outcome of the two gap tests
    //
    // The gap tests come last, so the state, counts and flags are prepared for all four
    // outcomes from registers and the tests only select. The split tests reach the read
    // flags alone.
    always_comb begin
        for (int open0 = 0; open0 < 2; open0++) begin
            slot_outcome_t first;
            logic          continued0;

            first = classify(mrg_valid[0], strobe[0], open0 == 1, spacing0[0], burst_state, single_edge,
                             remaining == 8'd1);
            continued0 = first.flags.in_burst & strobe[0] & ~first.flags.start;
            outcome0_option[open0] = first;

            for (int open1 = 0; open1 < 2; open1++) begin
                slot_outcome_t second;
                logic          final_edge1;
                logic          continued1;

                // Find the last data edge of slot 1
                final_edge1 = remaining == 8'd1;
                if (first.flags.start) begin
                    final_edge1 = cfg_edges == 8'd2;
                end else if (continued0) begin
                    final_edge1 = remaining == 8'd2;
                end

                second = classify(mrg_valid[1], strobe[1], open1 == 1, spacing1[0], first.state, single_edge,
                                  final_edge1);
                continued1 = second.flags.in_burst & strobe[1] & ~second.flags.start;
                outcome1_option[open0][open1] = second;

                // Count the data edges still to come
                remaining_option[open0][open1] = remaining;
                if (second.flags.start) begin
                    remaining_option[open0][open1] = cfg_edges - 8'd1;
                end else if (first.flags.start) begin
                    remaining_option[open0][open1] = continued1 ? cfg_edges - 8'd2 : cfg_edges - 8'd1;
                end else if (continued0 & continued1) begin
                    remaining_option[open0][open1] = remaining - 8'd2;
                end else if (continued0 | continued1) begin
                    remaining_option[open0][open1] = remaining - 8'd1;
                end
            end
        end
    end

    assign flags0 = outcome0_option[opens[0]].flags;
    assign outcome1 = outcome1_option[opens[0]][opens[1]];
    assign remaining_next = remaining_option[opens[0]][opens[1]];

    // Update burst state and strobe history
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_OUTSIDE;
            seen <= 2'd0;
        end else begin
            phase <= outcome1.state.phase;
            if (strobe[0] & strobe[1]) begin
                seen <= 2'd2;
            end else if ((strobe[0] | strobe[1]) & seen != 2'd2) begin
                seen <= seen + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        remaining <= remaining_next;
        read_burst <= outcome1.state.read;
        if (strobe[1]) begin
            last_time <= mrg_time1;
            previous_time <= strobe[0] ? mrg_time0 : last_time;
        end else if (strobe[0]) begin
            last_time <= mrg_time0;
            previous_time <= last_time;
        end
    end

    // Register the classified pair
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_valid <= 2'b00;
        end else begin
            edge_valid <= mrg_valid;
        end
    end

    always_ff @(posedge clk) begin
        edge_channel0 <= mrg_channel0;
        edge_channel1 <= mrg_channel1;
        edge_time0 <= mrg_time0;
        edge_time1 <= mrg_time1;
        edge_strobe <= strobe;
        edge_in_burst <= {outcome1.flags.in_burst, flags0.in_burst};
        edge_start <= {outcome1.flags.start, flags0.start};
        edge_read <= {outcome1.flags.read, flags0.read};
        edge_close_before <= {outcome1.flags.close_before, flags0.close_before};
        strobe_last_time <= last_time;
        strobe_previous_time <= previous_time;
        strobe_seen <= seen;
    end

endmodule
