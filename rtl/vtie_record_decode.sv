// Record decoder

module vtie_record_decode (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [55:0] cfg_offset,
    input  logic [19:0] cfg_guard,
    input  logic [23:0] cfg_max_step,
    input  logic        pair_edge,
    input  logic        pair_marker,
    input  logic        pair_align,
    input  logic        pair_start,
    input  logic        pair_stop,
    input  logic [24:0] pair_lane0,
    input  logic [31:0] pair_lane1,
    input  logic [1:0]  crc_error,
    output logic        rec_valid,
    output logic [63:0] rec_data,
    output logic        stat_aligned,
    output logic        stat_time_error
);

    typedef enum logic [1:0] {
        CONFIRM_EMPTY,
        CONFIRM_HELD,
        DELIVER,
        SUSPEND
    } mode_t;

    // Sign of the 56-bit difference later - earlier in two 28-bit halves:
    // {sign if the low half borrows, sign if it does not, low half borrow}
    function automatic logic [2:0] split_compare(input logic [55:0] later, input logic [55:0] earlier);
        logic low_borrow;
        logic high_plain;
        logic high_borrowed;
        low_borrow = later[27:0] < earlier[27:0];
        high_plain = later[55] ^ earlier[55] ^ (later[54:28] < earlier[54:28]);
        high_borrowed = later[55] ^ earlier[55] ^ (later[54:28] <= earlier[54:28]);
        return {high_borrowed, high_plain, low_borrow};
    endfunction

    // Register the static configuration at the boundary
    logic [55:0] offset;
    logic [19:0] guard;
    logic [23:0] max_step;

    always_ff @(posedge clk) begin
        offset <= cfg_offset;
        guard <= cfg_guard;
        max_step <= cfg_max_step;
    end

    // Field stage: subtract the guard from marker counts
    logic [20:0] marker_low;
    logic [23:0] marker_high_less_one;
    logic        field_edge;
    logic        field_marker;
    logic        field_align;
    logic        field_start;
    logic        field_stop;
    logic        field_polarity;
    logic [55:0] field_time;

    assign marker_low = {1'b0, pair_lane1[19:0]} - {1'b0, guard};
    assign marker_high_less_one = pair_lane0[23:0] - 24'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            field_edge <= 1'b0;
            field_marker <= 1'b0;
            field_align <= 1'b0;
            field_start <= 1'b0;
            field_stop <= 1'b0;
        end else begin
            field_edge <= pair_edge;
            field_marker <= pair_marker;
            field_align <= pair_align;
            field_start <= pair_start;
            field_stop <= pair_stop;
        end
    end

    always_ff @(posedge clk) begin
        field_polarity <= pair_lane0[24] & ~pair_marker;
        if (pair_marker) begin
            field_time[55:32] <= marker_low[20] ? marker_high_less_one : pair_lane0[23:0];
            field_time[31:12] <= marker_low[19:0];
            field_time[11:0] <= '0;
        end else begin
            field_time <= {pair_lane0[23:0], pair_lane1};
        end
    end

    // Span stage: first time beyond the plausible step, time + (max_step + 1) samples
    logic [24:0] span_low;
    logic        span_edge;
    logic        span_marker;
    logic        span_resume;
    logic        span_start;
    logic        span_stop;
    logic        span_polarity;
    logic [55:0] span_time;
    logic [55:0] span_end;

    assign span_low = {1'b0, field_time[35:12]} + {1'b0, max_step} + 25'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            span_edge <= 1'b0;
            span_marker <= 1'b0;
            span_resume <= 1'b0;
            span_start <= 1'b0;
            span_stop <= 1'b0;
        end else begin
            span_edge <= field_edge;
            span_marker <= field_marker;
            span_resume <= field_align & ~|crc_error;
            span_start <= field_start;
            span_stop <= field_stop;
        end
    end

    always_ff @(posedge clk) begin
        span_polarity <= field_polarity;
        span_time <= field_time;
        span_end[55:36] <= span_low[24] ? field_time[55:36] + 20'd1 : field_time[55:36];
        span_end[35:12] <= span_low[23:0];
        span_end[11:0] <= field_time[11:0];
    end

    // Check stage: compare against the base and against the record ahead, which
    // becomes the base when the decision on it loads it this cycle
    logic        check_edge;
    logic        check_marker;
    logic        check_resume;
    logic        check_start;
    logic        check_stop;
    logic        check_polarity;
    logic [55:0] check_time;
    logic [55:0] check_end;
    logic [2:0]  check_base_time;
    logic [2:0]  check_base_end;
    logic [2:0]  check_ahead_time;
    logic [2:0]  check_ahead_end;
    logic        base_polarity;
    logic        base_marker;
    logic [55:0] base_time;
    logic [55:0] base_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_edge <= 1'b0;
            check_marker <= 1'b0;
            check_resume <= 1'b0;
            check_start <= 1'b0;
            check_stop <= 1'b0;
        end else begin
            check_edge <= span_edge;
            check_marker <= span_marker;
            check_resume <= span_resume;
            check_start <= span_start;
            check_stop <= span_stop;
        end
    end

    always_ff @(posedge clk) begin
        check_polarity <= span_polarity;
        check_time <= span_time;
        check_end <= span_end;
        check_base_time <= split_compare(span_time, base_time);
        check_base_end <= split_compare(span_time, base_end);
        check_ahead_time <= split_compare(span_time, check_time);
        check_ahead_end <= split_compare(span_time, check_end);
    end

    // Decide on the record: the only single-cycle loop of the decoder
    mode_t      mode;
    mode_t      mode_next;
    logic       aligned;
    logic       aligned_next;
    logic       base_loaded;
    logic       base_load;
    logic       deliver_record;
    logic       deliver_candidate;
    logic       time_error;
    logic [2:0] time_split;
    logic [2:0] end_split;
    logic       behind;
    logic       short_of_end;
    logic       plausible;
    logic       ignore;

    assign time_split = base_loaded ? check_ahead_time : check_base_time;
    assign end_split = base_loaded ? check_ahead_end : check_base_end;
    assign behind = time_split[0] ? time_split[2] : time_split[1];
    assign short_of_end = end_split[0] ? end_split[2] : end_split[1];
    assign plausible = ~behind & short_of_end;
    assign ignore = check_marker & behind;

    always_comb begin
        mode_next = mode;
        aligned_next = aligned;
        base_load = 1'b0;
        deliver_record = 1'b0;
        deliver_candidate = 1'b0;
        time_error = 1'b0;

        if (check_start | check_stop) begin
            mode_next = CONFIRM_EMPTY;
            aligned_next = check_start;
        end else if (check_resume) begin
            if (mode == SUSPEND) begin
                mode_next = CONFIRM_EMPTY;
            end
        end else if (check_edge | check_marker) begin
            case (mode)
                CONFIRM_EMPTY: begin
                    base_load = 1'b1;
                    mode_next = CONFIRM_HELD;
                end

                CONFIRM_HELD: begin
                    if (!ignore) begin
                        base_load = 1'b1;
                        if (plausible) begin
                            deliver_candidate = 1'b1;
                            deliver_record = 1'b1;
                            mode_next = DELIVER;
                        end else begin
                            time_error = 1'b1;
                        end
                    end
                end

                DELIVER: begin
                    if (!ignore) begin
                        if (plausible) begin
                            base_load = 1'b1;
                            deliver_record = 1'b1;
                        end else begin
                            time_error = 1'b1;
                            mode_next = SUSPEND;
                        end
                    end
                end

                SUSPEND: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mode <= CONFIRM_EMPTY;
            aligned <= 1'b0;
            base_loaded <= 1'b0;
            stat_time_error <= 1'b0;
        end else begin
            mode <= mode_next;
            aligned <= aligned_next;
            base_loaded <= base_load;
            stat_time_error <= time_error;
        end
    end

    always_ff @(posedge clk) begin
        if (base_load) begin
            base_polarity <= check_polarity;
            base_marker <= check_marker;
            base_time <= check_time;
            base_end <= check_end;
        end
    end

    // Emit stage: a confirmed candidate goes first and its successor waits one
    // cycle in the spare register, which then carries every later record by one
    // cycle until the decision stage leaves a gap.
    logic        emit_valid;
    logic        emit_polarity;
    logic        emit_marker;
    logic [55:0] emit_time;
    logic        spare_valid;
    logic        spare_polarity;
    logic        spare_marker;
    logic [55:0] spare_time;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            emit_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            emit_valid <= spare_valid | deliver_record;
            spare_valid <= spare_valid ? deliver_record : deliver_candidate;
        end
    end

    always_ff @(posedge clk) begin
        spare_polarity <= check_polarity;
        spare_marker <= check_marker;
        spare_time <= check_time;
        if (spare_valid) begin
            emit_polarity <= spare_polarity;
            emit_marker <= spare_marker;
            emit_time <= spare_time;
        end else if (deliver_candidate) begin
            emit_polarity <= base_polarity;
            emit_marker <= base_marker;
            emit_time <= base_time;
        end else begin
            emit_polarity <= check_polarity;
            emit_marker <= check_marker;
            emit_time <= check_time;
        end
    end

    // Offset stage: low half of the offset add
    logic [28:0] sum_low_next;
    logic        sum_valid;
    logic        sum_polarity;
    logic        sum_marker;
    logic        sum_carry;
    logic [27:0] sum_low;
    logic [27:0] sum_time_high;

    assign sum_low_next = {1'b0, emit_time[27:0]} + {1'b0, offset[27:0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= emit_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_polarity <= emit_polarity;
        sum_marker <= emit_marker;
        sum_carry <= sum_low_next[28];
        sum_low <= sum_low_next[27:0];
        sum_time_high <= emit_time[55:28];
    end

    // Output register: high half of the offset add
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
        end else begin
            rec_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        rec_data[63] <= sum_marker;
        rec_data[62:57] <= '0;
        rec_data[56] <= sum_polarity;
        rec_data[55:28] <= sum_time_high + offset[55:28] + {27'd0, sum_carry};
        rec_data[27:0] <= sum_low;
    end

    // Status: delayed to the longest record path (decision, spare, emit, offset, output)
    logic [2:0] aligned_delay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned_delay <= '0;
        end else begin
            aligned_delay <= {aligned_delay[1:0], aligned & (mode != SUSPEND)};
        end
    end

    assign stat_aligned = aligned_delay[2];

endmodule
