// Channel edge queue

module vtie_edge_queue #(
    parameter int CHANNEL = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    // configuration
    input  logic [31:0] cfg_window,
    input  logic [1:0]  cfg_strobe_channel,

    // partition record bus
    input  logic        rec_valid,
    // Reserved bits 62:57 are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] rec_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        stat_aligned,

    // merge
    input  logic [55:0] last_key,
    input  logic        last_key_valid,
    input  logic [1:0]  head_pop,
    output logic [1:0]  head_valid,
    output logic [55:0] head_key0,
    output logic [55:0] head_key1,
    output logic [1:0]  head_marker,
    output logic [1:0]  head_polarity,
    output logic        rule_member,
    output logic        rule_watermark,

    // status and events
    output logic        aligned,
    output logic        ev_queue_drop,
    output logic        ev_late_drop
);

    localparam int HEAD_DEPTH = 4;
    localparam int SRAM_DEPTH = 128;

    typedef struct packed {
        logic        marker;
        logic        polarity;
        logic [55:0] key;
    } entry_t;

    // Input register

    logic        in_valid_q;
    logic        in_aligned_q;
    logic        in_marker_q;
    logic        in_polarity_q;
    logic [55:0] in_time_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q   <= 1'b0;
            in_aligned_q <= 1'b0;
        end else begin
            in_valid_q   <= rec_valid;
            in_aligned_q <= stat_aligned;
        end
    end

    always_ff @(posedge clk) begin
        in_marker_q   <= rec_data[63];
        in_polarity_q <= rec_data[56];
        in_time_q     <= rec_data[55:0];
    end

    assign aligned = in_aligned_q;

    // Window of this channel

    logic [31:0] window_q;

    always_ff @(posedge clk) begin
        window_q <= (cfg_strobe_channel == 2'(CHANNEL)) ? 32'd0 : cfg_window;
    end

    // Key and late check

    logic [55:0] key;
    logic [55:0] late_sum;
    logic [55:0] late_carry;
    logic        behind_output;
    logic [55:0] entered_key;
    logic [55:0] order_sum;
    logic [55:0] order_carry;
    logic        behind_queue;
    logic        queue_holds;
    logic        late;

    assign key             = in_time_q + {24'd0, window_q};

    // Reduce time + window - last key to two operands first, so that the sign comes out of one
    // carry chain beside the key adder instead of two in series. The +1 of the negation fills
    // the free low bit of the carry word.
    assign late_sum        = in_time_q ^ {24'd0, window_q} ^ ~last_key;
    assign late_carry      = {(in_time_q[54:0] & {23'd0, window_q})
                              | (in_time_q[54:0] & ~last_key[54:0])
                              | ({23'd0, window_q} & ~last_key[54:0]), 1'b1};
    assign behind_output   = last_key_valid & 1'((late_sum + late_carry) >> 55);

    // Compare with the last record that entered, in the same way, while the queue holds one.
    // That record sits in the write buffer or in entered_key_q, so no accept of this cycle
    // reaches the compare, and the head pops stay out of it.
    assign order_sum       = in_time_q ^ {24'd0, window_q} ^ ~entered_key;
    assign order_carry     = {(in_time_q[54:0] & {23'd0, window_q})
                              | (in_time_q[54:0] & ~entered_key[54:0])
                              | ({23'd0, window_q} & ~entered_key[54:0]), 1'b1};
    assign behind_queue    = queue_holds & 1'((order_sum + order_carry) >> 55);

    assign late            = behind_output | behind_queue;

    // Occupancy at the start of the cycle
    //
    // The SRAM side (count and write buffer) never holds more than 128 records and the head
    // side (entries and pending read) never more than 4, so the queue holds 132 exactly when
    // both sides are full.

    logic       write_buffer_valid_q;
    logic       read_pending_q;
    logic [7:0] sram_count_q;
    logic [HEAD_DEPTH-1:0] head_valid_q;
    logic       sram_empty;
    logic       sram_side_full;
    logic       head_side_full;
    logic       full;

    assign sram_empty     = sram_count_q == 8'd0;
    assign sram_side_full = (sram_count_q == 8'(SRAM_DEPTH))
                          | ((sram_count_q == 8'(SRAM_DEPTH - 1)) & write_buffer_valid_q);
    assign head_side_full = head_valid_q[HEAD_DEPTH-1]
                          | (head_valid_q[HEAD_DEPTH-2] & read_pending_q);
    assign full           = sram_side_full & head_side_full;

    // Accept or drop

    logic accept;

    assign accept = in_valid_q & ~late & ~full;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_late_drop  <= 1'b0;
            ev_queue_drop <= 1'b0;
        end else begin
            ev_late_drop  <= in_valid_q & late;
            ev_queue_drop <= in_valid_q & ~late & full;
        end
    end

    // Write buffer
    //
    // Accepted records wait here one cycle before the SRAM write. A record accepted while the
    // SRAM holds 128 entries is then written after that cycle's read has freed the oldest
    // entry, so a write never meets the entry being read.

    entry_t write_buffer_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_buffer_valid_q <= 1'b0;
        end else begin
            write_buffer_valid_q <= accept;
        end
    end

    always_ff @(posedge clk) begin
        write_buffer_q <= {in_marker_q, in_polarity_q, key};
    end

    // Key of the last record that entered

    logic [55:0] entered_key_q;

    always_ff @(posedge clk) begin
        if (write_buffer_valid_q) begin
            entered_key_q <= write_buffer_q.key;
        end
    end

    assign entered_key = write_buffer_valid_q ? write_buffer_q.key : entered_key_q;

    // Queue contents at the start of the cycle, pops of this cycle not counted

    assign queue_holds = write_buffer_valid_q | ~sram_empty | read_pending_q | head_valid_q[0];

    // Choose between SRAM and head bypass, and read ahead while the head side has room

    logic bypass;
    logic write_enable;
    logic read_enable;

    assign bypass       = write_buffer_valid_q & sram_empty & ~read_pending_q
                        & ~head_valid_q[HEAD_DEPTH-1];
    assign write_enable = write_buffer_valid_q & ~bypass;
    assign read_enable  = ~sram_empty & ~head_side_full;

    // SRAM pointers and count

    logic [6:0] write_pointer_q;
    logic [6:0] read_pointer_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= 7'd0;
            read_pointer_q  <= 7'd0;
            sram_count_q    <= 8'd0;
            read_pending_q  <= 1'b0;
        end else begin
            write_pointer_q <= write_pointer_q + 7'(write_enable);
            read_pointer_q  <= read_pointer_q + 7'(read_enable);
            sram_count_q    <= sram_count_q + 8'(write_enable) - 8'(read_enable);
            read_pending_q  <= read_enable;
        end
    end

    // SRAM, reserved bits written as 0 and not read back

    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    vtie_sram_2p_128x64 u_sram (
        .clk          (clk),
        .write_enable (write_enable),
        .write_address(write_pointer_q),
        .write_data   ({write_buffer_q.marker, 6'd0, write_buffer_q.polarity, write_buffer_q.key}),
        .read_enable  (read_enable),
        .read_address (read_pointer_q),
        .read_data    (read_data)
    );

    // Head insert from the SRAM or the bypass

    logic   insert_valid;
    entry_t insert_entry;

    assign insert_valid = read_pending_q | bypass;
    assign insert_entry = read_pending_q
                        ? {read_data[63], read_data[56], read_data[55:0]}
                        : write_buffer_q;

    // Head buffer candidates for each pop count
    //
    // Free entries hold a copy of the newest record, so entry 0 of an empty head keeps the
    // key of the last record that left. With an empty path that key is the watermark, which
    // lets the merge compare head entries only.

    entry_t                head_q [HEAD_DEPTH];
    entry_t                head_candidate [3][HEAD_DEPTH];
    logic [HEAD_DEPTH-1:0] valid_candidate [3];

    always_comb begin
        for (int pops = 0; pops < 3; pops++) begin
            for (int entry = 0; entry < HEAD_DEPTH; entry++) begin
                logic source_valid;
                logic below_valid;

                if (entry + pops < HEAD_DEPTH) begin
                    source_valid = head_valid_q[entry+pops];
                end else begin
                    source_valid = 1'b0;
                end

                if (entry + pops == 0) begin
                    below_valid = 1'b1;
                end else if (entry + pops <= HEAD_DEPTH) begin
                    below_valid = head_valid_q[entry+pops-1];
                end else begin
                    below_valid = 1'b0;
                end

                if (insert_valid & ~source_valid) begin
                    head_candidate[pops][entry] = insert_entry;
                end else if (entry + pops < HEAD_DEPTH) begin
                    head_candidate[pops][entry] = head_q[entry+pops];
                end else begin
                    head_candidate[pops][entry] = head_q[HEAD_DEPTH-1];
                end

                valid_candidate[pops][entry] = source_valid | (insert_valid & below_valid);
            end
        end
    end

    // Pop and refill the head
    //
    // head_pop arrives late in the cycle from the merge loop, so it only selects among the
    // three prepared candidates.

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= '0;
        end else if (head_pop[1]) begin
            head_valid_q <= valid_candidate[2];
        end else if (head_pop[0]) begin
            head_valid_q <= valid_candidate[1];
        end else begin
            head_valid_q <= valid_candidate[0];
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < HEAD_DEPTH; entry++) begin
            if (head_pop[1]) begin
                head_q[entry] <= head_candidate[2][entry];
            end else if (head_pop[0]) begin
                head_q[entry] <= head_candidate[1][entry];
            end else begin
                head_q[entry] <= head_candidate[0][entry];
            end
        end
    end

    // Present the two oldest entries

    entry_t head_first;
    entry_t head_second;

    assign head_first    = head_q[0];
    assign head_second   = head_q[1];
    assign head_valid    = head_valid_q[1:0];
    assign head_key0     = head_first.key;
    assign head_key1     = head_second.key;
    assign head_marker   = {head_second.marker, head_first.marker};
    assign head_polarity = {head_second.polarity, head_first.polarity};

    // Rule membership and watermark
    //
    // The watermark is the key of the last record that left the head, which entry 0 of an
    // empty head keeps. Records of one aligned period never step back, so this key bounds
    // every record of the period still in the path. It becomes valid once a record of the
    // current period has entered and the path is empty, since from then on the last record
    // to leave belongs to this period, and it stays valid until stat_aligned falls.
    // Blocking on every record in the path instead would hold the merge for two of every
    // 2.25 cycles at full load.

    logic path_busy;
    logic watermark_entered_q;
    logic watermark_held_q;

    assign path_busy      = in_valid_q | write_buffer_valid_q | ~sram_empty | read_pending_q;
    assign rule_member    = path_busy | in_aligned_q;
    assign rule_watermark = in_aligned_q & (watermark_held_q | (~path_busy & watermark_entered_q));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            watermark_entered_q <= 1'b0;
        end else if (!in_aligned_q) begin
            watermark_entered_q <= 1'b0;
        end else if (accept) begin
            watermark_entered_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            watermark_held_q <= 1'b0;
        end else begin
            watermark_held_q <= rule_watermark;
        end
    end

endmodule
