// Four-queue merge

module vtie_merge (
    input  logic             clk,
    input  logic             rst_n,

    // configuration
    input  logic [31:0]      cfg_window,
    input  logic [1:0]       cfg_strobe_channel,

    // queue heads
    input  logic [3:0][1:0]  head_valid,
    input  logic [3:0][55:0] head_key0,
    input  logic [3:0][55:0] head_key1,
    input  logic [3:0][1:0]  head_marker,
    input  logic [3:0][1:0]  head_polarity,
    input  logic [3:0]       rule_member,
    input  logic [3:0]       rule_watermark,
    output logic [3:0][1:0]  head_pop,

    // late check reference
    output logic [55:0]      last_key,
    output logic             last_key_valid,

    // merge pair, cycle 0
    output logic [1:0]       mrg_valid,
    output logic [1:0]       mrg_channel0,
    output logic [1:0]       mrg_channel1,
    output logic [1:0]       mrg_polarity,
    output logic [55:0]      mrg_time0,
    output logic [55:0]      mrg_time1
);

    localparam int CHANNELS = 4;

    // Only the sign of the modular difference is used
    function automatic logic earlier(input logic [55:0] first, input logic [55:0] second);
        return 1'((first - second) >> 55);
    endfunction

    function automatic logic [1:0] encode(input logic [3:1] one_hot);
        return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
    endfunction

    // Bound of each channel
    //
    // With an empty head, head_key0 still holds the key of the last record that left, which
    // is the watermark when rule_watermark is set.

    logic [CHANNELS-1:0] bound_open;
    logic [CHANNELS-1:0] bound_key;
    logic [CHANNELS-1:0] bound_watermark;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_bound
        assign bound_open[c]      = ~head_valid[c][0] & ~rule_member[c];
        assign bound_key[c]       = head_valid[c][0] | rule_watermark[c];
        assign bound_watermark[c] = ~head_valid[c][0] & rule_watermark[c];
    end

    // Compare heads
    //
    // first_before[i][c] is set when head entry 0 of channel i goes before head_key0 of
    // channel c, second_before[i][c] when head entry 1 of i does. Equal keys go to the lower
    // channel, so a relation and its reverse share one comparator: 6 for entry 0 against
    // entry 0 and 12 for entry 1 against entry 0. This is the start of the select-and-pop
    // loop, which runs through head_pop back to the head registers in the queues within one
    // cycle, so nothing but these compares and the selection belongs in it.
    //
    // A key equal to a watermark passes it whatever the channel numbers. The before
    // relations already give that to the lower channel, and first_same and second_same give
    // it to the upper one (6 equality compares each). An equality compare settles well ahead
    // of the subtraction sign, so the loop gains no level.

    logic [CHANNELS-1:0][CHANNELS-1:0] first_before;
    logic [CHANNELS-1:0][CHANNELS-1:0] second_before;
    logic [CHANNELS-1:0][CHANNELS-1:0] first_same;
    logic [CHANNELS-1:0][CHANNELS-1:0] second_same;

    for (genvar i = 0; i < CHANNELS; i++) begin : g_order_row
        for (genvar c = 0; c < CHANNELS; c++) begin : g_order
            if (i < c) begin : g_lower
                logic upper_first;

                assign upper_first         = earlier(head_key0[c], head_key0[i]);
                assign first_before[c][i]  = upper_first;
                assign first_before[i][c]  = ~upper_first;
                assign first_same[i][c]    = 1'b0;
                assign second_before[i][c] = ~earlier(head_key0[c], head_key1[i]);
                assign second_same[i][c]   = 1'b0;
            end else if (i > c) begin : g_upper
                assign first_same[i][c]    = head_key0[i] == head_key0[c];
                assign second_before[i][c] = earlier(head_key1[i], head_key0[c]);
                assign second_same[i][c]   = head_key1[i] == head_key0[c];
            end else begin : g_self
                assign first_before[i][c]  = 1'b0;
                assign second_before[i][c] = 1'b0;
                assign first_same[i][c]    = 1'b0;
                assign second_same[i][c]   = 1'b0;
            end
        end
    end

    // Check each head against every other bound
    //
    // after_clear[j][w] is channel j's check against the bound that w shows once its head
    // entry 0 has gone. Without a second head entry that bound is open when w is out of the
    // rule, and with a valid watermark it is the key just taken. Only a higher channel j
    // with an equal key passes it, because that record went ahead of j's head.

    logic [CHANNELS-1:0][CHANNELS-1:0] first_tie;
    logic [CHANNELS-1:0][CHANNELS-1:0] second_tie;
    logic [CHANNELS-1:0][CHANNELS-1:0] first_clear;
    logic [CHANNELS-1:0][CHANNELS-1:0] second_clear;
    logic [CHANNELS-1:0][CHANNELS-1:0] after_clear;

    for (genvar i = 0; i < CHANNELS; i++) begin : g_clear_row
        for (genvar c = 0; c < CHANNELS; c++) begin : g_clear
            if (i == c) begin : g_self
                assign first_tie[i][c]    = 1'b0;
                assign second_tie[i][c]   = 1'b0;
                assign first_clear[i][c]  = 1'b1;
                assign second_clear[i][c] = 1'b1;
                assign after_clear[i][c]  = 1'b1;
            end else begin : g_other
                assign first_tie[i][c]    = bound_open[c] | (bound_watermark[c] & first_same[i][c]);
                assign second_tie[i][c]   = bound_open[c] | (bound_watermark[c] & second_same[i][c]);
                assign first_clear[i][c]  = first_tie[i][c] | (bound_key[c] & first_before[i][c]);
                assign second_clear[i][c] = second_tie[i][c] | (bound_key[c] & second_before[i][c]);
                assign after_clear[i][c]  = head_valid[c][1] ? ~second_before[c][i]
                                          : ~rule_member[c] | (rule_watermark[c] & first_same[i][c]);
            end
        end
    end

    // Select both records and pop the queues
    //
    // The second record is chosen with the first taken away: either entry 1 of the same
    // queue, or entry 0 of a queue that only the first record held back.

    logic [CHANNELS-1:0] take_first;
    logic [CHANNELS-1:0] take_second_own;
    logic [CHANNELS-1:0] take_second_other;

    for (genvar i = 0; i < CHANNELS; i++) begin : g_take
        logic [CHANNELS-1:0] behind;

        for (genvar w = 0; w < CHANNELS; w++) begin : g_behind
            if (w == i) begin : g_self
                assign behind[w] = 1'b0;
            end else begin : g_other
                assign behind[w] = take_first[w] & after_clear[i][w]
                                 & (&(first_clear[i] | CHANNELS'(1 << w)));
            end
        end

        assign take_first[i]        = head_valid[i][0] & (&first_clear[i]);
        assign take_second_own[i]   = take_first[i] & head_valid[i][1] & (&second_clear[i]);
        assign take_second_other[i] = head_valid[i][0] & (|behind);
        assign head_pop[i]          = {take_second_own[i], take_first[i] | take_second_other[i]};
    end

    // Gather the two records

    logic [CHANNELS-1:0][55:0] first_key_term;
    logic [CHANNELS-1:0][55:0] second_key_term;
    logic [CHANNELS-1:0]       first_marker_term;
    logic [CHANNELS-1:0]       second_marker_term;
    logic [CHANNELS-1:0]       first_polarity_term;
    logic [CHANNELS-1:0]       second_polarity_term;

    for (genvar i = 0; i < CHANNELS; i++) begin : g_gather
        assign first_key_term[i]       = {56{take_first[i]}} & head_key0[i];
        assign second_key_term[i]      = ({56{take_second_own[i]}} & head_key1[i])
                                       | ({56{take_second_other[i]}} & head_key0[i]);
        assign first_marker_term[i]    = take_first[i] & head_marker[i][0];
        assign second_marker_term[i]   = (take_second_own[i] & head_marker[i][1])
                                       | (take_second_other[i] & head_marker[i][0]);
        assign first_polarity_term[i]  = take_first[i] & head_polarity[i][0];
        assign second_polarity_term[i] = (take_second_own[i] & head_polarity[i][1])
                                       | (take_second_other[i] & head_polarity[i][0]);
    end

    logic [1:0]       slot_valid;
    logic [1:0]       slot_marker;
    logic [1:0]       slot_polarity;
    logic [1:0][1:0]  slot_channel;
    logic [1:0][55:0] slot_key;

    assign slot_valid[0]    = |take_first;
    assign slot_valid[1]    = |(take_second_own | take_second_other);
    assign slot_marker[0]   = |first_marker_term;
    assign slot_marker[1]   = |second_marker_term;
    assign slot_polarity[0] = |first_polarity_term;
    assign slot_polarity[1] = |second_polarity_term;
    assign slot_channel[0]  = encode(take_first[3:1]);
    assign slot_channel[1]  = encode(take_second_own[3:1] | take_second_other[3:1]);
    assign slot_key[0]      = first_key_term[0] | first_key_term[1] | first_key_term[2] | first_key_term[3];
    assign slot_key[1]      = second_key_term[0] | second_key_term[1] | second_key_term[2] | second_key_term[3];

    // Selection register, closing the loop

    logic [1:0]       select_valid_q;
    logic [1:0]       select_marker_q;
    logic [1:0]       select_polarity_q;
    logic [1:0][1:0]  select_channel_q;
    logic [1:0][55:0] select_key_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid_q <= '0;
        end else begin
            select_valid_q <= slot_valid;
        end
    end

    always_ff @(posedge clk) begin
        select_marker_q   <= slot_marker;
        select_polarity_q <= slot_polarity;
        select_channel_q  <= slot_channel;
        select_key_q      <= slot_key;
    end

    // Last key for the late check
    //
    // Markers count, so that the reference keeps moving while only markers flow. With every
    // head empty and every channel out of the rule the reference is dropped, so that a stale
    // key cannot come to look later than new records once the times have moved on by 2^55.

    logic [55:0] last_key_q;
    logic        last_key_valid_q;
    logic        idle;

    assign idle = &(~{head_valid[3][0], head_valid[2][0], head_valid[1][0], head_valid[0][0]}
                    & ~rule_member);

    assign last_key       = select_valid_q[1] ? select_key_q[1]
                          : select_valid_q[0] ? select_key_q[0]
                          : last_key_q;
    assign last_key_valid = (|select_valid_q) | last_key_valid_q;

    always_ff @(posedge clk) begin
        last_key_q <= last_key;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_key_valid_q <= 1'b0;
        end else begin
            last_key_valid_q <= last_key_valid & ~idle;
        end
    end

    // Take the window off and keep edges only

    logic [31:0]      window_q;
    logic [1:0]       strobe_channel_q;
    logic [1:0]       edge_valid;
    logic [1:0][55:0] edge_time;

    always_ff @(posedge clk) begin
        window_q         <= cfg_window;
        strobe_channel_q <= cfg_strobe_channel;
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_edge
        logic [31:0] window;

        assign window           = (select_channel_q[slot] == strobe_channel_q) ? 32'd0 : window_q;
        assign edge_valid[slot] = select_valid_q[slot] & ~select_marker_q[slot];
        assign edge_time[slot]  = select_key_q[slot] - {24'd0, window};
    end

    // Output register, an edge in slot 1 moves to slot 0 when slot 0 held a marker

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mrg_valid <= '0;
        end else begin
            mrg_valid <= {&edge_valid, |edge_valid};
        end
    end

    always_ff @(posedge clk) begin
        if (edge_valid[0]) begin
            mrg_channel0    <= select_channel_q[0];
            mrg_polarity[0] <= select_polarity_q[0];
            mrg_time0       <= edge_time[0];
        end else begin
            mrg_channel0    <= select_channel_q[1];
            mrg_polarity[0] <= select_polarity_q[1];
            mrg_time0       <= edge_time[1];
        end
        mrg_channel1    <= select_channel_q[1];
        mrg_polarity[1] <= select_polarity_q[1];
        mrg_time1       <= edge_time[1];
    end

endmodule
