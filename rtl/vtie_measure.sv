// Skew and TIE measurement

module vtie_measure (
    input  logic         clk,
    input  logic         rst_n,

    // classified pair, cycle 1
    input  logic [1:0]   edge_valid,
    input  logic [1:0]   edge_channel0,
    input  logic [1:0]   edge_channel1,
    input  logic [55:0]  edge_time0,
    input  logic [55:0]  edge_time1,
    input  logic [1:0]   edge_strobe,
    input  logic [1:0]   edge_in_burst,
    input  logic [1:0]   edge_start,
    input  logic [1:0]   edge_read,
    input  logic [1:0]   edge_close_before,
    input  logic [55:0]  strobe_last_time,
    input  logic [55:0]  strobe_previous_time,
    input  logic [1:0]   strobe_seen,

    // configuration
    input  logic [31:0]  cfg_ui,
    input  logic [30:0]  cfg_skew_limit,
    input  logic [30:0]  cfg_tie_limit,
    input  logic [1:0]   cfg_trigger_enable,
    input  logic         cfg_result_mode,

    // trigger pin, cycle 6
    output logic         trigger,

    // events
    output logic         ev_trigger,
    output logic [1:0]   ev_violation,

    // stream word and burst summary, cycle 5
    output logic         result_valid,
    output logic [63:0]  result_data,
    output logic         summary_valid,
    output logic [127:0] summary_data
);

    localparam logic [24:0] VALUE_MAX = 25'h0FF_FFFF;
    localparam logic [24:0] VALUE_MIN = 25'h100_0001;

    // Count up to two edges, saturating at 255
    function automatic logic [7:0] count_up(
        input logic [7:0] count,
        input logic       first,
        input logic       second
    );
        logic [8:0] sum;

        sum = {1'b0, count} + {8'd0, first} + {8'd0, second};
        return sum[8] ? 8'hFF : sum[7:0];
    endfunction

    // Grow a burst maximum by up to two magnitudes. The three comparisons run
    // in parallel on register outputs and the enables only steer the select.
    function automatic logic [23:0] grow(
        input logic [23:0] maximum,
        input logic [23:0] first,
        input logic        first_used,
        input logic [23:0] second,
        input logic        second_used
    );
        logic first_above;
        logic second_above;
        logic second_over_first;
        logic take_first;
        logic take_second;

        first_above = first > maximum;
        second_above = second > maximum;
        second_over_first = second > first;
        take_first = first_used & first_above & ~(second_used & second_over_first);
        take_second = second_used & second_above & ~(first_used & ~second_over_first);
        if (take_first) begin
            return first;
        end
        if (take_second) begin
            return second;
        end
        return maximum;
    endfunction

    // |value| > limit on a 56-bit signed value, through 31-bit chains only
    function automatic logic beyond(
        input logic [55:0] value,
        input logic [30:0] limit
    );
        logic        negative_carry;
        logic        positive_beyond;
        logic        negative_beyond;

        negative_carry = 1'(({1'b0, value[30:0]} + {1'b0, limit}) >> 31);
        positive_beyond = |value[54:31] | value[30:0] > limit;
        negative_beyond = ~&value[54:31] | ~negative_carry;
        return value[55] ? negative_beyond : positive_beyond;
    endfunction

    function automatic logic [24:0] saturate(
        input logic [55:0] value
    );
        logic fits;

        fits = value[55:24] == 32'd0 | (&value[55:24] & |value[23:0]);
        if (fits) begin
            return value[24:0];
        end
        return value[55] ? VALUE_MIN : VALUE_MAX;
    endfunction

    // |value| saturated to 24 bits, negated in parallel with the range check
    function automatic logic [23:0] magnitude(
        input logic [55:0] value
    );
        logic        fits;
        logic [23:0] negated;

        fits = value[55:24] == 32'd0 | (&value[55:24] & |value[23:0]);
        negated = ~value[23:0] + 24'd1;
        if (!fits) begin
            return 24'hFF_FFFF;
        end
        return value[55] ? negated : value[23:0];
    endfunction

    // Tell whether the last strobe edge is at least as near as the previous one, as the sign
    // of (t - last) + (t - previous). The three operands 2t + 1, ~last and ~previous are
    // reduced to two first, the second +1 filling the free low bit of the carry word.
    function automatic logic nearer_last(
        input logic [54:0] time_value,
        input logic [55:0] last,
        input logic [55:0] previous
    );
        logic [55:0] doubled;
        logic [55:0] sum;
        logic [55:0] carry;

        doubled = {time_value, 1'b1};
        sum = doubled ^ ~last ^ ~previous;
        carry = {(doubled[54:0] & ~last[54:0]) | (doubled[54:0] & ~previous[54:0])
                 | (~last[54:0] & ~previous[54:0]), 1'b1};
        return ~1'((sum + carry) >> 55);
    endfunction

    // Cycle 1: differences against the strobe edges and the expected time

    logic [55:0] expected_time;
    logic [1:0]  dq;
    logic [1:0]  data_edge;
    logic [1:0]  tie_edge;
    logic        slot0_strobe;
    logic [1:0]  seen1;
    logic [55:0] last1;
    logic [55:0] previous1;
    logic [55:0] reference0;
    logic [55:0] reference1;
    logic [55:0] expected_start1;
    logic [55:0] expected_start0_one;
    logic [55:0] expected_start0_two;
    logic [55:0] expected_one;
    logic [55:0] expected_two;
    logic [55:0] expected_next;
    logic        nearer_shifted;
    logic        nearer_held;

    assign dq = edge_valid & ~edge_strobe;
    assign data_edge = edge_valid & edge_strobe & edge_in_burst;
    assign tie_edge = data_edge & ~edge_start;
    assign slot0_strobe = edge_valid[0] & edge_strobe[0];

    // Shift the strobe history for slot 1 when slot 0 is a strobe edge
    assign last1 = slot0_strobe ? edge_time0 : strobe_last_time;
    assign previous1 = slot0_strobe ? strobe_last_time : strobe_previous_time;
    assign seen1 = slot0_strobe & strobe_seen != 2'd2 ? strobe_seen + 2'd1 : strobe_seen;

    // Pick the subtrahends. A data edge in slot 1 after a data edge in slot 0
    // expects one UI more, which cycle 2 subtracts.
    assign reference0 = edge_strobe[0] ? expected_time : strobe_last_time;
    assign reference1 = edge_strobe[1] ? (edge_start[0] ? edge_time0 : expected_time) : last1;

    // Advance the expected time by one UI per data edge
    // Every candidate sum is formed from registers and the edge flags only pick one, so that the
    // flags stay out of the 56-bit carry chains.
    assign expected_start1 = edge_time1 + {24'd0, cfg_ui};
    assign expected_start0_one = edge_time0 + {24'd0, cfg_ui};
    assign expected_start0_two = edge_time0 + {23'd0, cfg_ui, 1'b0};
    assign expected_one = expected_time + {24'd0, cfg_ui};
    assign expected_two = expected_time + {23'd0, cfg_ui, 1'b0};

    always_comb begin
        expected_next = expected_time;
        if (edge_start[1]) begin
            expected_next = expected_start1;
        end else if (edge_start[0]) begin
            expected_next = data_edge[1] ? expected_start0_two : expected_start0_one;
        end else if (data_edge[0] & data_edge[1]) begin
            expected_next = expected_two;
        end else if (data_edge[0] | data_edge[1]) begin
            expected_next = expected_one;
        end
    end

    always_ff @(posedge clk) begin
        expected_time <= expected_next;
    end

    // Compare slot 1 with both strobe histories and pick afterwards, so that slot 0's strobe flag
    // stays out of the comparison's carry chain
    assign nearer_shifted = nearer_last(edge_time1[54:0], edge_time0, strobe_last_time);
    assign nearer_held = nearer_last(edge_time1[54:0], strobe_last_time, strobe_previous_time);

    logic [1:0]  stage2_valid;
    logic [1:0]  stage2_channel0;
    logic [1:0]  stage2_channel1;
    logic [1:0]  stage2_strobe;
    logic [1:0]  stage2_in_burst;
    logic [1:0]  stage2_start;
    logic [1:0]  stage2_read;
    logic [1:0]  stage2_close_before;
    logic [1:0]  stage2_zero;
    logic [1:0]  stage2_use_previous;
    logic        stage2_step1;
    logic [55:0] stage2_primary0;
    logic [55:0] stage2_primary1;
    logic [55:0] stage2_secondary0;
    logic [55:0] stage2_secondary1;
    logic [55:0] stage2_start_time;
    logic        stage2_start_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 2'b00;
        end else begin
            stage2_valid <= edge_valid;
        end
    end

    // Subtract, one carry chain each
    always_ff @(posedge clk) begin
        stage2_channel0 <= edge_channel0;
        stage2_channel1 <= edge_channel1;
        stage2_strobe <= edge_strobe;
        stage2_in_burst <= edge_in_burst;
        stage2_start <= edge_start;
        stage2_read <= edge_read;
        stage2_close_before <= edge_close_before;
        stage2_zero[0] <= edge_strobe[0] ? ~tie_edge[0] : strobe_seen == 2'd0;
        stage2_zero[1] <= edge_strobe[1] ? ~tie_edge[1] : seen1 == 2'd0;
        stage2_use_previous[0] <= dq[0] & strobe_seen == 2'd2
                                  & ~nearer_last(edge_time0[54:0], strobe_last_time, strobe_previous_time);
        stage2_use_previous[1] <= dq[1] & seen1 == 2'd2 & ~(slot0_strobe ? nearer_shifted : nearer_held);
        stage2_step1 <= edge_strobe[1] & data_edge[0];
        stage2_primary0 <= edge_time0 - reference0;
        stage2_primary1 <= edge_time1 - reference1;
        stage2_secondary0 <= edge_time0 - strobe_previous_time;
        stage2_secondary1 <= edge_time1 - previous1;
        stage2_start_time <= edge_start[1] ? edge_time1 : edge_time0;
        stage2_start_read <= edge_start[1] ? edge_read[1] : edge_read[0];
    end

    // Cycle 2: finish the slot 1 TIE and select the values

    logic [55:0] tie1;
    logic [55:0] selected0;
    logic [55:0] selected1;

    assign tie1 = stage2_primary1 - {24'd0, stage2_step1 ? cfg_ui : 32'd0};

    always_comb begin
        selected0 = stage2_primary0;
        if (stage2_zero[0]) begin
            selected0 = 56'd0;
        end else if (stage2_use_previous[0]) begin
            selected0 = stage2_secondary0;
        end

        selected1 = stage2_strobe[1] ? tie1 : stage2_primary1;
        if (stage2_zero[1]) begin
            selected1 = 56'd0;
        end else if (stage2_use_previous[1]) begin
            selected1 = stage2_secondary1;
        end
    end

    logic [1:0]  stage3_valid;
    logic [1:0]  stage3_channel0;
    logic [1:0]  stage3_channel1;
    logic [1:0]  stage3_strobe;
    logic [1:0]  stage3_in_burst;
    logic [1:0]  stage3_start;
    logic [1:0]  stage3_read;
    logic [1:0]  stage3_close_before;
    logic [55:0] stage3_value0;
    logic [55:0] stage3_value1;
    logic [55:0] stage3_start_time;
    logic        stage3_start_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 2'b00;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage3_channel0 <= stage2_channel0;
        stage3_channel1 <= stage2_channel1;
        stage3_strobe <= stage2_strobe;
        stage3_in_burst <= stage2_in_burst;
        stage3_start <= stage2_start;
        stage3_read <= stage2_read;
        stage3_close_before <= stage2_close_before;
        stage3_value0 <= selected0;
        stage3_value1 <= selected1;
        stage3_start_time <= stage2_start_time;
        stage3_start_read <= stage2_start_read;
    end

    // Cycle 3: check the limit, saturate, result words

    logic [1:0]  violation;
    logic [24:0] saturated0;
    logic [24:0] saturated1;
    logic [30:0] word0;
    logic [30:0] word1;
    logic [1:0]  keep;

    logic [30:0] limit0;
    logic [30:0] limit1;

    // Check TIE on strobe edges and skew on DQ edges, inside bursts only
    assign limit0 = stage3_strobe[0] ? cfg_tie_limit : cfg_skew_limit;
    assign limit1 = stage3_strobe[1] ? cfg_tie_limit : cfg_skew_limit;
    assign violation[0] = stage3_in_burst[0] & beyond(stage3_value0, limit0);
    assign violation[1] = stage3_in_burst[1] & beyond(stage3_value1, limit1);
    assign saturated0 = saturate(stage3_value0);
    assign saturated1 = saturate(stage3_value1);

    // Result fields below the valid bit
    assign word0 = {stage3_strobe[0], stage3_channel0, stage3_in_burst[0], stage3_read[0], violation[0],
                    saturated0};
    assign word1 = {stage3_strobe[1], stage3_channel1, stage3_in_burst[1], stage3_read[1], violation[1],
                    saturated1};

    // Keep every edge, or only violations in violations mode
    assign keep = stage3_valid & (cfg_result_mode ? violation : 2'b11);

    logic [1:0]  stage4_keep;
    logic [30:0] stage4_word0;
    logic [30:0] stage4_word1;
    logic [23:0] stage4_magnitude0;
    logic [23:0] stage4_magnitude1;
    logic [1:0]  stage4_dq_member;
    logic [1:0]  stage4_data_member;
    logic [1:0]  stage4_start;
    logic [1:0]  stage4_close_before;
    logic [1:0]  stage4_violation;
    logic [1:0]  stage4_strobe;
    logic [55:0] stage4_start_time;
    logic        stage4_start_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage4_keep <= 2'b00;
            stage4_dq_member <= 2'b00;
            stage4_data_member <= 2'b00;
            stage4_start <= 2'b00;
            stage4_close_before <= 2'b00;
            stage4_violation <= 2'b00;
        end else begin
            stage4_keep <= keep;
            stage4_dq_member <= stage3_valid & ~stage3_strobe & stage3_in_burst;
            stage4_data_member <= stage3_valid & stage3_strobe & stage3_in_burst;
            stage4_start <= stage3_valid & stage3_start;
            stage4_close_before <= stage3_valid & stage3_close_before;
            stage4_violation <= stage3_valid & violation;
        end
    end

    always_ff @(posedge clk) begin
        stage4_word0 <= word0;
        stage4_word1 <= word1;
        stage4_magnitude0 <= magnitude(stage3_value0);
        stage4_magnitude1 <= magnitude(stage3_value1);
        stage4_strobe <= stage3_strobe;
        stage4_start_time <= stage3_start_time;
        stage4_start_read <= stage3_start_read;
    end

    // Cycle 4: burst accumulation, summaries, stream word

    logic [55:0] burst_time;
    logic        burst_read;
    logic [7:0]  burst_strobe_edges;
    logic [7:0]  burst_dq_edges;
    logic        burst_violation;
    logic [23:0] burst_skew;
    logic [23:0] burst_tie;

    logic        opened0;
    logic        opened1;
    logic [7:0]  base_strobe_edges;
    logic [7:0]  base_dq_edges;
    logic        base_violation;

    logic [55:0] after0_time;
    logic        after0_read;
    logic [7:0]  after0_strobe_edges;
    logic [7:0]  after0_dq_edges;
    logic        after0_violation;
    logic [23:0] after0_skew;
    logic [23:0] after0_tie;

    logic [55:0] after1_time;
    logic        after1_read;
    logic [7:0]  after1_strobe_edges;
    logic [7:0]  after1_dq_edges;
    logic        after1_violation;
    logic [23:0] after1_skew;
    logic [23:0] after1_tie;

    logic [127:0] burst_summary;
    logic [127:0] after0_summary;
    logic [127:0] pair_summary;
    logic         pair_closes;

    // Start the counts from an empty burst when slot 0 opens one
    assign opened0 = stage4_start[0];
    assign opened1 = stage4_start[1];
    assign base_strobe_edges = opened0 ? 8'd0 : burst_strobe_edges;
    assign base_dq_edges = opened0 ? 8'd0 : burst_dq_edges;
    assign base_violation = ~opened0 & burst_violation;

    // Burst after slot 0
    assign after0_time = opened0 ? stage4_start_time : burst_time;
    assign after0_read = opened0 ? stage4_start_read : burst_read;
    assign after0_strobe_edges = count_up(base_strobe_edges, stage4_data_member[0], 1'b0);
    assign after0_dq_edges = count_up(base_dq_edges, stage4_dq_member[0], 1'b0);
    assign after0_violation = base_violation | stage4_violation[0];

    // Edge 0 in slot 0 has no skew and a TIE of 0, so the maxima start empty
    always_comb begin
        after0_skew = grow(burst_skew, stage4_magnitude0, stage4_dq_member[0], 24'd0, 1'b0);
        after0_tie = grow(burst_tie, stage4_magnitude0, stage4_data_member[0], 24'd0, 1'b0);
        if (opened0) begin
            after0_skew = 24'd0;
            after0_tie = 24'd0;
        end
    end

    // Burst after slot 1; an edge 0 in slot 1 starts over
    always_comb begin
        after1_time = after0_time;
        after1_read = after0_read;
        after1_strobe_edges = count_up(base_strobe_edges, stage4_data_member[0], stage4_data_member[1]);
        after1_dq_edges = count_up(base_dq_edges, stage4_dq_member[0], stage4_dq_member[1]);
        after1_violation = after0_violation | stage4_violation[1];
        after1_skew = grow(burst_skew, stage4_magnitude0, stage4_dq_member[0],
                           stage4_magnitude1, stage4_dq_member[1]);
        after1_tie = grow(burst_tie, stage4_magnitude0, stage4_data_member[0],
                          stage4_magnitude1, stage4_data_member[1]);
        if (opened0) begin
            after1_skew = stage4_dq_member[1] ? stage4_magnitude1 : 24'd0;
            after1_tie = stage4_data_member[1] ? stage4_magnitude1 : 24'd0;
        end
        if (opened1) begin
            after1_time = stage4_start_time;
            after1_read = stage4_start_read;
            after1_strobe_edges = 8'd1;
            after1_dq_edges = 8'd0;
            after1_violation = 1'b0;
            after1_skew = 24'd0;
            after1_tie = 24'd0;
        end
    end

    always_ff @(posedge clk) begin
        burst_time <= after1_time;
        burst_read <= after1_read;
        burst_strobe_edges <= after1_strobe_edges;
        burst_dq_edges <= after1_dq_edges;
        burst_violation <= after1_violation;
        burst_skew <= after1_skew;
        burst_tie <= after1_tie;
    end

    // Summary layout
    assign burst_summary = {burst_tie, burst_skew, burst_dq_edges, 6'd0, burst_violation, burst_read,
                            burst_strobe_edges, burst_time};
    assign after0_summary = {after0_tie, after0_skew, after0_dq_edges, 6'd0, after0_violation, after0_read,
                             after0_strobe_edges, after0_time};

    // Choose the burst that the pair closes
    //
    // A burst closes only ahead of a strobe edge, which then leaves the state outside a burst or
    // in a preamble, so a pair closes at most one burst. A DQ edge in slot 0 ahead of the closing
    // edge in slot 1 belongs to the burst.
    assign pair_summary = stage4_close_before[0] ? burst_summary : after0_summary;
    assign pair_closes = |stage4_close_before;

    // Pack the kept results from the low half up
    logic [63:0] pair_word;

    always_comb begin
        pair_word = {1'b1, stage4_word1, 1'b1, stage4_word0};
        if (~stage4_keep[0]) begin
            pair_word = {32'd0, 1'b1, stage4_word1};
        end else if (~stage4_keep[1]) begin
            pair_word = {32'd0, 1'b1, stage4_word0};
        end
    end

    logic [1:0] stage5_violation;
    logic [1:0] stage5_strobe;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            summary_valid <= 1'b0;
            stage5_violation <= 2'b00;
        end else begin
            result_valid <= |stage4_keep;
            summary_valid <= pair_closes;
            stage5_violation <= stage4_violation;
        end
    end

    always_ff @(posedge clk) begin
        result_data <= pair_word;
        summary_data <= pair_summary;
        stage5_strobe <= stage4_strobe;
    end

    assign ev_violation = stage5_violation;

    // Cycle 5: trigger register

    logic [1:0] enabled;
    logic       trigger_next;

    // TIE violations are strobe edges, skew violations DQ edges
    assign enabled[0] = stage5_strobe[0] ? cfg_trigger_enable[1] : cfg_trigger_enable[0];
    assign enabled[1] = stage5_strobe[1] ? cfg_trigger_enable[1] : cfg_trigger_enable[0];
    assign trigger_next = |(stage5_violation & enabled);

    // The pin register drives only the pin
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trigger <= 1'b0;
            ev_trigger <= 1'b0;
        end else begin
            trigger <= trigger_next;
            ev_trigger <= trigger_next;
        end
    end

endmodule
