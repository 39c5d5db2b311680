// Core-domain registers

module vtie_regs_core (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        cfg_phase,

    input  logic        swap_request,
    input  logic        clear_request,
    input  logic [4:0]  irq_clear_request,
    input  logic [4:0]  irq_enable,
    input  logic        read_request,
    input  logic        read_table,
    input  logic [11:2] read_address,

    input  logic [3:0]  ev_queue_drop,
    input  logic [3:0]  ev_late_drop,
    input  logic [7:0]  ev_crc_error,
    input  logic [3:0]  ev_time_error,
    input  logic        ev_result_drop,
    input  logic        ev_summary_drop,
    input  logic [1:0]  ev_violation,
    input  logic        ev_trigger,
    input  logic        ev_table_full,

    input  logic [3:0]  stat_aligned,
    input  logic        tbl_fill_index,
    input  logic [8:0]  tbl_fill_count,
    input  logic [8:0]  tbl_read_count,

    output logic        cmd_swap,
    output logic        tbl_read_request,
    output logic [9:0]  tbl_read_address,
    input  logic [31:0] tbl_read_data,
    input  logic        tbl_read_done,

    output logic        irq_pending,
    output logic [31:0] reply_data,
    output logic        reply_done
);

    localparam int COUNTERS = 24;
    localparam int RESULT_DROP = 20;
    localparam int SUMMARY_DROP = 21;
    localparam int VIOLATIONS = 22;
    localparam int TRIGGERS = 23;

    logic        swap_q;
    logic        clear_q;
    logic [4:0]  irq_clear_q;
    logic [4:0]  irq_status_q;
    logic [4:0]  irq_set;
    logic [4:0]  irq_status_next;
    logic        irq_pending_q;

    logic [1:0]  increment [COUNTERS];
    logic [15:0] count_q [COUNTERS];

    logic        read_accept;
    logic        register_request_q;
    logic [31:0] register_data;
    logic [31:0] reply_data_q;
    logic        reply_ready_next;
    logic        reply_ready_q;
    logic        reply_done_q;

    // Add with saturation, or restart from this cycle's events on a clear
    function automatic logic [15:0] count_next(
        input logic [15:0] count,
        input logic [1:0]  events,
        input logic        clear
    );
        logic [16:0] sum;
        logic [15:0] result;
        sum = {1'b0, count} + {15'd0, events};
        if (clear) begin
            result = {14'd0, events};
        end else if (sum[16]) begin
            result = 16'hFFFF;
        end else begin
            result = sum[15:0];
        end
        return result;
    endfunction

    // Take commands in the core cycle that ends on a cfg_clk edge
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            swap_q      <= 1'b0;
            clear_q     <= 1'b0;
            irq_clear_q <= 5'd0;
        end else begin
            swap_q      <= swap_request & cfg_phase;
            clear_q     <= clear_request & cfg_phase;
            irq_clear_q <= irq_clear_request & {5{cfg_phase}};
        end
    end

    assign cmd_swap = swap_q;

    // Set interrupt status, hardware set wins over a clear
    assign irq_set[0] = ev_trigger;
    assign irq_set[1] = ev_table_full;
    assign irq_set[2] = ev_result_drop;
    assign irq_set[3] = (|ev_queue_drop) | (|ev_late_drop);
    assign irq_set[4] = (|ev_crc_error) | (|ev_time_error);

    assign irq_status_next = (irq_status_q & ~irq_clear_q) | irq_set;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            irq_status_q <= 5'd0;
        end else begin
            irq_status_q <= irq_status_next;
        end
    end

    // Hand signals to cfg_clk only on core edges between cfg_clk edges
    // In RTL simulation cfg_clk rises a delta after core_clk and would see a value written on
    // the same edge, which the netlist does not. Both then agree on every reply and interrupt.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            irq_pending_q <= 1'b0;
        end else if (!cfg_phase) begin
            irq_pending_q <= |(irq_status_next & irq_enable);
        end
    end

    assign irq_pending = irq_pending_q;

    // Order the counters as their registers from 0x100 upward
    for (genvar c = 0; c < 4; c++) begin : g_channel_events
        assign increment[4*c]     = {1'b0, ev_crc_error[2*c]};
        assign increment[4*c + 1] = {1'b0, ev_crc_error[2*c + 1]};
        assign increment[4*c + 2] = {1'b0, ev_time_error[c]};
        assign increment[4*c + 3] = {1'b0, ev_queue_drop[c]};
        assign increment[16 + c]  = {1'b0, ev_late_drop[c]};
    end

    assign increment[RESULT_DROP] = {1'b0, ev_result_drop};
    assign increment[SUMMARY_DROP] = {1'b0, ev_summary_drop};
    assign increment[VIOLATIONS] = {1'b0, ev_violation[0]} + {1'b0, ev_violation[1]};
    assign increment[TRIGGERS] = {1'b0, ev_trigger};

    // Count events
    // A counter loads only on an event, a clear or the reset, so that synthesis gates its
    // clock. Without an event or a clear, count_next returns the count unchanged.
    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        always_ff @(posedge core_clk) begin
            if (!core_rst_n || clear_q || increment[i] != 2'd0) begin
                count_q[i] <= core_rst_n ? count_next(count_q[i], increment[i], clear_q) : 16'd0;
            end
        end
    end

    // Select a register for a read
    // Only addresses of core-domain registers arrive here, so the decode is partial.
    always_comb begin
        register_data = 32'd0;
        if (read_address[8]) begin
            register_data = {16'd0, count_q[read_address[6:2]]};
        end else begin
            case (read_address[5:2])
                4'h3: register_data = {7'd0, tbl_fill_count, 7'd0, tbl_fill_index, 4'd0, stat_aligned};
                4'h4: register_data = {27'd0, irq_status_q};
                4'hD: register_data = {23'd0, tbl_read_count};
                default: register_data = 32'd0;
            endcase
        end
    end

    // Serve read requests
    // The request is a cfg_clk pulse, so it is taken only in the cycle ending on a cfg_clk edge.
    // The reply data is written before reply_done rises and stays until the next request.
    assign read_accept = read_request & cfg_phase;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            register_request_q <= 1'b0;
        end else begin
            register_request_q <= read_accept & ~read_table;
        end
    end

    // Pass a table request on in the cycle it is taken
    // The table registers it, and one more stage here would miss the 3 cfg_clk edges of a window read.
    assign tbl_read_request = read_accept & read_table;

    always_comb begin
        reply_ready_next = reply_ready_q;
        if (read_accept) begin
            reply_ready_next = 1'b0;
        end else if (register_request_q | tbl_read_done) begin
            reply_ready_next = 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            reply_ready_q <= 1'b0;
            reply_done_q  <= 1'b0;
        end else begin
            reply_ready_q <= reply_ready_next;
            if (!cfg_phase) begin
                reply_done_q <= reply_ready_next;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (register_request_q) begin
            reply_data_q <= register_data;
        end else if (tbl_read_done) begin
            reply_data_q <= tbl_read_data;
        end
    end

    assign tbl_read_address = read_address[11:2];
    assign reply_data = reply_data_q;
    assign reply_done = reply_done_q;

endmodule
