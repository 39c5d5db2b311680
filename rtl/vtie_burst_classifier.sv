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
    output logic [1:0]  edge_close_after,

    // strobe history ahead of the pair, cycle 1
    output logic [55:0] strobe_last_time,
    output logic [55:0] strobe_previous_time,
    output logic [1:0]  strobe_seen
);

    typedef enum logic [1:0] {
        PHASE_OUTSIDE,
        PHASE_PREAMBLE,
        PHASE_BURST
    } phase_t;

    typedef struct packed {
        phase_t phase;
        logic   read;
    } burst_state_t;

    typedef struct packed {
        logic         in_burst;
        logic         start;
        logic         read;
        logic         close_before;
        logic         close_after;
        burst_state_t state;
    } slot_outcome_t;

    // Compare the modular distance from earlier to later with gap and split as
    // unsigned numbers. The 56-bit difference is never formed: the low 32 bits
    // are compared through one carry chain each and the high 24 bits are
    // checked for zero by equality, so the slowest path is a 34-bit chain.
    function automatic logic [1:0] spacing(
        input logic [55:0] later,
        input logic [55:0] earlier,
        input logic [31:0] gap,
        input logic [31:0] split
    );
        logic        borrow;
        logic        high_equal;
        logic        high_next;
        logic        high_zero;
        logic [1:0]  gap_top;
        logic [1:0]  split_top;
        logic        within_gap;
        logic        below_split;

        borrow = later[31:0] < earlier[31:0];
        high_equal = later[55:32] == earlier[55:32];
        high_next = later[55:32] == earlier[55:32] + 24'd1;
        high_zero = borrow ? high_next : high_equal;

        // Keep the top two bits of the low difference less gap less one (and
        // less split), offset by 2^33
        gap_top = 2'(({2'b00, later[31:0]} + {2'b00, ~earlier[31:0]} + {2'b00, ~gap} + 34'd1) >> 32);
        split_top = 2'(({2'b00, later[31:0]} + {2'b00, ~earlier[31:0]} + {2'b00, ~split} + 34'd2) >> 32);

        within_gap = high_zero & ~gap_top[1] & ~(borrow & gap_top[0]);
        below_split = high_zero & ~split_top[1] & ~(borrow & split_top[0]);
        return {~within_gap, ~below_split};
    endfunction

    // Advance the burst state by one edge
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

        outcome = '0;
        outcome.state = state;

        if (valid & ~strobe) begin
            outcome.in_burst = state.phase == PHASE_BURST;
            outcome.read = state.phase == PHASE_BURST & state.read;
        end

        if (valid & strobe) begin
            if (opens) begin
                outcome.close_before = state.phase == PHASE_BURST;
                outcome.state.phase = PHASE_PREAMBLE;
            end else if (state.phase == PHASE_PREAMBLE) begin
                outcome.in_burst = 1'b1;
                outcome.start = 1'b1;
                outcome.read = long_preamble;
                outcome.close_after = single_edge;
                outcome.state.phase = PHASE_BURST;
                if (single_edge) begin
                    outcome.state.phase = PHASE_OUTSIDE;
                end
                outcome.state.read = long_preamble;
            end else if (state.phase == PHASE_BURST) begin
                outcome.in_burst = 1'b1;
                outcome.read = state.read;
                outcome.close_after = final_edge;
                if (final_edge) begin
                    outcome.state.phase = PHASE_OUTSIDE;
                end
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
    logic          final_edge1;
    logic [1:0]    continued;
    logic [7:0]    remaining_next;
    slot_outcome_t outcome0;
    slot_outcome_t outcome1;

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

    // Classify slot 0, then slot 1 from the state that slot 0 leaves
    assign outcome0 = classify(mrg_valid[0], strobe[0], opens[0], spacing0[0], burst_state, single_edge,
                               remaining == 8'd1);
    assign outcome1 = classify(mrg_valid[1], strobe[1], opens[1], spacing1[0], outcome0.state, single_edge,
                               final_edge1);

    // Count the data edges still to come. Every candidate comes from registers,
    // so the late decisions of the two slots only select.
    assign continued[0] = outcome0.in_burst & strobe[0] & ~outcome0.start;
    assign continued[1] = outcome1.in_burst & strobe[1] & ~outcome1.start;

    always_comb begin
        final_edge1 = remaining == 8'd1;
        if (outcome0.start) begin
            final_edge1 = cfg_edges == 8'd2;
        end else if (continued[0]) begin
            final_edge1 = remaining == 8'd2;
        end
    end

    always_comb begin
        remaining_next = remaining;
        if (outcome1.start) begin
            remaining_next = cfg_edges - 8'd1;
        end else if (outcome0.start) begin
            remaining_next = continued[1] ? cfg_edges - 8'd2 : cfg_edges - 8'd1;
        end else if (continued[0] & continued[1]) begin
            remaining_next = remaining - 8'd2;
        end else if (continued[0] | continued[1]) begin
            remaining_next = remaining - 8'd1;
        end
    end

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
        edge_in_burst <= {outcome1.in_burst, outcome0.in_burst};
        edge_start <= {outcome1.start, outcome0.start};
        edge_read <= {outcome1.read, outcome0.read};
        edge_close_before <= {outcome1.close_before, outcome0.close_before};
        edge_close_after <= {outcome1.close_after, outcome0.close_after};
        strobe_last_time <= last_time;
        strobe_previous_time <= previous_time;
        strobe_seen <= seen;
    end

endmodule
