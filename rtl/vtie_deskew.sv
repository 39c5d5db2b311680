// Lane deskew

module vtie_deskew (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        head0_valid,
    input  logic [32:0] head0_word,
    output logic        pop0,
    input  logic        head1_valid,
    input  logic [32:0] head1_word,
    output logic        pop1,
    output logic        pair_edge,
    output logic        pair_marker,
    output logic        pair_align,
    output logic        pair_start,
    output logic        pair_stop,
    output logic [31:0] pair_lane0,
    output logic [31:0] pair_lane1
);

    localparam logic [7:0] CODE_ALIGN = 8'hBC;
    localparam logic [7:0] CODE_IDLE = 8'h1C;
    localparam logic [3:0] HOLD_LIMIT = 4'd12;
    localparam logic [3:0] EMPTY_LIMIT = 4'd15;

    typedef enum logic [1:0] {
        HUNT,
        HOLD_LANE0,
        HOLD_LANE1,
        ALIGNED
    } state_t;

    state_t     state;
    state_t     state_next;
    logic [3:0] hold_count;
    logic [3:0] hold_count_next;
    logic [3:0] empty_count0;
    logic [3:0] empty_count1;
    logic       accept;
    logic       lose;
    logic       drop0;
    logic       drop1;
    logic       behind0;
    logic       behind1;
    logic       take_edge;
    logic       take_marker;
    logic       take_align;

    // Classify the head words
    logic lane0_data;
    logic lane0_align;
    logic lane0_idle;
    logic lane1_data;
    logic lane1_align;
    logic lane1_idle;

    assign lane0_data = head0_valid & ~head0_word[32];
    assign lane0_align = head0_valid & head0_word[32] & (head0_word[31:24] == CODE_ALIGN);
    assign lane0_idle = head0_valid & head0_word[32] & (head0_word[31:24] == CODE_IDLE);
    assign lane1_data = head1_valid & ~head1_word[32];
    assign lane1_align = head1_valid & head1_word[32] & (head1_word[31:24] == CODE_ALIGN);
    assign lane1_idle = head1_valid & head1_word[32] & (head1_word[31:24] == CODE_IDLE);

    // Treat a lane that stays empty for 16 cycles like a lane in reset until it
    // delivers again. Hunting then drains the other lane, so that both heads come
    // back at the link skew and a held ALIGN is never paired across the gap.
    logic stalled;
    logic hunt_only;

    assign stalled = (~head0_valid & (empty_count0 == EMPTY_LIMIT))
                   | (~head1_valid & (empty_count1 == EMPTY_LIMIT));
    assign hunt_only = ~enable | stalled;

    // Select pops and the next state
    always_comb begin
        state_next = state;
        hold_count_next = hold_count;
        pop0 = 1'b0;
        pop1 = 1'b0;
        accept = 1'b0;
        lose = 1'b0;
        drop0 = 1'b0;
        drop1 = 1'b0;
        take_edge = 1'b0;
        take_marker = 1'b0;
        take_align = 1'b0;

        case (state)
            HUNT: begin
                if (hunt_only) begin
                    pop0 = head0_valid;
                    pop1 = head1_valid;
                end else if (lane0_align & lane1_align) begin
                    pop0 = 1'b1;
                    pop1 = 1'b1;
                    accept = 1'b1;
                    state_next = ALIGNED;
                end else begin
                    pop0 = head0_valid & ~lane0_align;
                    pop1 = head1_valid & ~lane1_align;
                    hold_count_next = '0;
                    if (lane0_align) begin
                        state_next = HOLD_LANE0;
                    end else if (lane1_align) begin
                        state_next = HOLD_LANE1;
                    end
                end
            end

            HOLD_LANE0: begin
                if (hunt_only) begin
                    pop0 = head0_valid;
                    pop1 = head1_valid;
                    state_next = HUNT;
                end else if (lane1_align) begin
                    pop0 = 1'b1;
                    pop1 = 1'b1;
                    accept = 1'b1;
                    state_next = ALIGNED;
                end else if (head1_valid) begin
                    if (hold_count == HOLD_LIMIT) begin
                        pop0 = 1'b1;
                        drop0 = 1'b1;
                        state_next = HUNT;
                    end else begin
                        pop1 = 1'b1;
                        if (!behind1) begin
                            hold_count_next = hold_count + 4'd1;
                        end
                    end
                end
            end

            HOLD_LANE1: begin
                if (hunt_only) begin
                    pop0 = head0_valid;
                    pop1 = head1_valid;
                    state_next = HUNT;
                end else if (lane0_align) begin
                    pop0 = 1'b1;
                    pop1 = 1'b1;
                    accept = 1'b1;
                    state_next = ALIGNED;
                end else if (head0_valid) begin
                    if (hold_count == HOLD_LIMIT) begin
                        pop1 = 1'b1;
                        drop1 = 1'b1;
                        state_next = HUNT;
                    end else begin
                        pop0 = 1'b1;
                        if (!behind0) begin
                            hold_count_next = hold_count + 4'd1;
                        end
                    end
                end
            end

            ALIGNED: begin
                // Pop a mismatched pair as well. The lanes run in lockstep here, so an ALIGN on
                // one lane only is a corrupted word or a slip, and holding it would pair it with
                // the other lane's next ALIGN.
                if (hunt_only) begin
                    lose = 1'b1;
                    state_next = HUNT;
                end else if (head0_valid & head1_valid) begin
                    pop0 = 1'b1;
                    pop1 = 1'b1;
                    if (lane0_data & lane1_data) begin
                        take_edge = 1'b1;
                    end else if (lane0_idle & lane1_idle) begin
                        take_marker = 1'b1;
                    end else if (lane0_align & lane1_align) begin
                        take_align = 1'b1;
                    end else begin
                        lose = 1'b1;
                        state_next = HUNT;
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= HUNT;
        end else begin
            state <= state_next;
        end
    end

    // Count words popped while holding, cleared on entry
    always_ff @(posedge clk) begin
        hold_count <= hold_count_next;
    end

    // A dropped ALIGN leaves its lane about 12 words behind the other. Pop those words
    // uncounted in the next hold, so that the backlog cannot push the next ALIGN pair
    // out of the window and start another unmatched hold.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            behind0 <= 1'b0;
            behind1 <= 1'b0;
        end else begin
            behind0 <= drop0 | (behind0 & head0_valid & ~accept);
            behind1 <= drop1 | (behind1 & head1_valid & ~accept);
        end
    end

    // Count empty cycles of each lane, saturating
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            empty_count0 <= '0;
            empty_count1 <= '0;
        end else begin
            if (head0_valid) begin
                empty_count0 <= '0;
            end else if (empty_count0 != EMPTY_LIMIT) begin
                empty_count0 <= empty_count0 + 4'd1;
            end
            if (head1_valid) begin
                empty_count1 <= '0;
            end else if (empty_count1 != EMPTY_LIMIT) begin
                empty_count1 <= empty_count1 + 4'd1;
            end
        end
    end

    // Register the pair and its kind
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_edge <= 1'b0;
            pair_marker <= 1'b0;
            pair_align <= 1'b0;
            pair_start <= 1'b0;
            pair_stop <= 1'b0;
        end else begin
            pair_edge <= take_edge;
            pair_marker <= take_marker;
            pair_align <= take_align;
            pair_start <= accept;
            pair_stop <= lose;
        end
    end

    always_ff @(posedge clk) begin
        pair_lane0 <= head0_word[31:0];
        pair_lane1 <= head1_word[31:0];
    end

endmodule
