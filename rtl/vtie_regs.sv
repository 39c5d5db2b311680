// Register file

module vtie_regs (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        cfg_phase,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [15:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [15:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    output logic        irq,

    output logic [3:0]  cfg_channel_enable,
    output logic [1:0]  cfg_strobe_channel,
    output logic [31:0] cfg_window,
    output logic [31:0] cfg_ui,
    output logic [30:0] cfg_skew_limit,
    output logic [30:0] cfg_tie_limit,
    output logic [31:0] cfg_gap,
    output logic [31:0] cfg_split,
    output logic [7:0]  cfg_edges,
    output logic [1:0]  cfg_trigger_enable,
    output logic        cfg_result_mode,
    output logic [55:0] cfg_offset0,
    output logic [55:0] cfg_offset1,
    output logic [55:0] cfg_offset2,
    output logic [55:0] cfg_offset3,
    output logic [19:0] cfg_guard0,
    output logic [19:0] cfg_guard1,
    output logic [19:0] cfg_guard2,
    output logic [19:0] cfg_guard3,
    output logic [23:0] cfg_max_step0,
    output logic [23:0] cfg_max_step1,
    output logic [23:0] cfg_max_step2,
    output logic [23:0] cfg_max_step3,

    output logic        cmd_swap,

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

    output logic        tbl_read_request,
    output logic [9:0]  tbl_read_address,
    input  logic [31:0] tbl_read_data,
    input  logic        tbl_read_done
);

    localparam logic [31:0] ID_VALUE = 32'h5654_4945;
    localparam logic [23:0] MAX_STEP_RESET = 24'd1024;
    localparam logic [7:0]  EDGES_RESET = 8'd16;

    // Word addresses in the first 512 bytes
    localparam logic [6:0] WORD_ID = 7'h00;
    localparam logic [6:0] WORD_CTRL = 7'h01;
    localparam logic [6:0] WORD_COMMAND = 7'h02;
    localparam logic [6:0] WORD_STATUS = 7'h03;
    localparam logic [6:0] WORD_IRQ_STATUS = 7'h04;
    localparam logic [6:0] WORD_IRQ_ENABLE = 7'h05;
    localparam logic [6:0] WORD_WINDOW = 7'h06;
    localparam logic [6:0] WORD_UI = 7'h07;
    localparam logic [6:0] WORD_SKEW_LIMIT = 7'h08;
    localparam logic [6:0] WORD_TIE_LIMIT = 7'h09;
    localparam logic [6:0] WORD_GAP = 7'h0A;
    localparam logic [6:0] WORD_SPLIT = 7'h0B;
    localparam logic [6:0] WORD_EDGES = 7'h0C;
    localparam logic [6:0] WORD_READ_COUNT = 7'h0D;

    logic        write_enable;
    logic [15:2] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_error;
    logic        read_first;
    logic [15:2] read_address;
    logic        read_ready;
    logic [31:0] read_data;
    logic        read_error;

    logic [3:0]  channel_enable_q;
    logic [1:0]  strobe_channel_q;
    logic [1:0]  trigger_enable_q;
    logic        result_mode_q;
    logic [4:0]  irq_enable_q;
    logic [31:0] window_q;
    logic [31:0] ui_q;
    logic [30:0] skew_limit_q;
    logic [30:0] tie_limit_q;
    logic [31:0] gap_q;
    logic [31:0] split_q;
    logic [7:0]  edges_q;
    logic [55:0] offset_q [4];
    logic [19:0] guard_q [4];
    logic [23:0] max_step_q [4];

    logic        swap_request_q;
    logic        clear_request_q;
    logic [4:0]  irq_clear_request_q;
    logic        irq_q;

    logic [15:2] register_address;
    logic        register_page;
    logic [6:0]  register_word;
    logic [31:0] register_value;
    logic [31:0] write_value;

    logic        register_table;
    logic        register_core;
    logic        register_mapped;

    logic        irq_pending;
    logic [31:0] reply_data;
    logic        reply_done;

    // Run the bus protocol
    vtie_axi_slave u_axi_slave (
        .clk          (cfg_clk),
        .rst_n        (cfg_rst_n),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_awaddr   (axi_awaddr),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (axi_bready),
        .axi_bresp    (axi_bresp),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_araddr   (axi_araddr),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .write_error  (write_error),
        .read_first   (read_first),
        .read_address (read_address),
        .read_ready   (read_ready),
        .read_data    (read_data),
        .read_error   (read_error)
    );

    // Decode the address of the open transaction
    // A write also reads the addressed register, so that byte strobes merge into its old value.
    assign register_address = write_enable ? write_address : read_address;
    assign register_page = register_address[15:9] == 7'd0;
    assign register_word = register_address[8:2];
    assign register_table = register_address[15:12] == 4'h1;

    always_comb begin
        register_core = register_table;
        register_mapped = register_table;
        if (register_page) begin
            if (register_word <= WORD_READ_COUNT) begin
                register_mapped = 1'b1;
                register_core = (register_word == WORD_STATUS) | (register_word == WORD_IRQ_STATUS) | (register_word == WORD_READ_COUNT);
            end else if (register_word[6:4] == 3'b001) begin
                register_mapped = 1'b1;
            end else if ((register_word >= 7'h40) && (register_word <= 7'h57)) begin
                register_mapped = 1'b1;
                register_core = 1'b1;
            end
        end
    end

    assign write_error = ~register_mapped;

    // Read configuration registers
    always_comb begin
        register_value = 32'd0;
        if (register_page) begin
            if (register_word[6:4] == 3'b001) begin
                case (register_word[1:0])
                    2'd0: register_value = offset_q[register_word[3:2]][31:0];
                    2'd1: register_value = {8'd0, offset_q[register_word[3:2]][55:32]};
                    2'd2: register_value = {12'd0, guard_q[register_word[3:2]]};
                    default: register_value = {8'd0, max_step_q[register_word[3:2]]};
                endcase
            end else begin
                case (register_word)
                    WORD_ID: register_value = ID_VALUE;
                    WORD_CTRL: register_value = {19'd0, result_mode_q, 2'd0, trigger_enable_q, 2'd0, strobe_channel_q, channel_enable_q};
                    WORD_IRQ_ENABLE: register_value = {27'd0, irq_enable_q};
                    WORD_WINDOW: register_value = window_q;
                    WORD_UI: register_value = ui_q;
                    WORD_SKEW_LIMIT: register_value = {1'b0, skew_limit_q};
                    WORD_TIE_LIMIT: register_value = {1'b0, tie_limit_q};
                    WORD_GAP: register_value = gap_q;
                    WORD_SPLIT: register_value = split_q;
                    WORD_EDGES: register_value = {24'd0, edges_q};
                    default: register_value = 32'd0;
                endcase
            end
        end
    end

    // Merge the written bytes
    for (genvar b = 0; b < 4; b++) begin : g_write_byte
        assign write_value[8*b +: 8] = write_strobe[b] ? write_data[8*b +: 8] : register_value[8*b +: 8];
    end

    // Write configuration registers
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            channel_enable_q <= 4'd0;
            strobe_channel_q <= 2'd0;
            trigger_enable_q <= 2'd0;
            result_mode_q    <= 1'b0;
            irq_enable_q     <= 5'd0;
            edges_q          <= EDGES_RESET;
        end else if (write_enable && register_page) begin
            case (register_word)
                WORD_CTRL: begin
                    channel_enable_q <= write_value[3:0];
                    strobe_channel_q <= write_value[5:4];
                    trigger_enable_q <= write_value[9:8];
                    result_mode_q    <= write_value[12];
                end
                WORD_IRQ_ENABLE: irq_enable_q <= write_value[4:0];
                WORD_EDGES: edges_q <= write_value[7:0];
                default: ;
            endcase
        end
    end

    // Write the wide registers, each with the reset folded into its write enable, because
    // synthesis gates the clock of no register whose reset takes priority over its enable
    logic register_write;

    assign register_write = write_enable & register_page;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n || (register_write && register_word == WORD_WINDOW)) begin
            window_q <= cfg_rst_n ? write_value : 32'd0;
        end
        if (!cfg_rst_n || (register_write && register_word == WORD_UI)) begin
            ui_q <= cfg_rst_n ? write_value : 32'd0;
        end
        if (!cfg_rst_n || (register_write && register_word == WORD_SKEW_LIMIT)) begin
            skew_limit_q <= cfg_rst_n ? write_value[30:0] : 31'd0;
        end
        if (!cfg_rst_n || (register_write && register_word == WORD_TIE_LIMIT)) begin
            tie_limit_q <= cfg_rst_n ? write_value[30:0] : 31'd0;
        end
        if (!cfg_rst_n || (register_write && register_word == WORD_GAP)) begin
            gap_q <= cfg_rst_n ? write_value : 32'd0;
        end
        if (!cfg_rst_n || (register_write && register_word == WORD_SPLIT)) begin
            split_q <= cfg_rst_n ? write_value : 32'd0;
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_channel
        always_ff @(posedge cfg_clk) begin
            if (!cfg_rst_n) begin
                offset_q[c]   <= 56'd0;
                guard_q[c]    <= 20'd0;
                max_step_q[c] <= MAX_STEP_RESET;
            end else if (write_enable && register_page && (register_word[6:4] == 3'b001) && (register_word[3:2] == c)) begin
                case (register_word[1:0])
                    2'd0: offset_q[c][31:0] <= write_value;
                    2'd1: offset_q[c][55:32] <= write_value[23:0];
                    2'd2: guard_q[c] <= write_value[19:0];
                    default: max_step_q[c] <= write_value[23:0];
                endcase
            end
        end
    end

    // Issue commands and interrupt clears for one cfg_clk cycle
    // COMMAND and IRQ_STATUS read back 0 here, so the merged value holds only the written bits.
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            swap_request_q      <= 1'b0;
            clear_request_q     <= 1'b0;
            irq_clear_request_q <= 5'd0;
        end else begin
            swap_request_q      <= write_enable & register_page & (register_word == WORD_COMMAND) & write_value[0];
            clear_request_q     <= write_enable & register_page & (register_word == WORD_COMMAND) & write_value[1];
            irq_clear_request_q <= (write_enable & register_page & (register_word == WORD_IRQ_STATUS)) ? write_value[4:0] : 5'd0;
        end
    end

    // Serve core-domain registers and the burst table
    vtie_regs_core u_core (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .cfg_phase        (cfg_phase),
        .swap_request     (swap_request_q),
        .clear_request    (clear_request_q),
        .irq_clear_request(irq_clear_request_q),
        .irq_enable       (irq_enable_q),
        .read_request     (read_first & register_core),
        .read_table       (register_table),
        .read_address     (read_address[11:2]),
        .ev_queue_drop    (ev_queue_drop),
        .ev_late_drop     (ev_late_drop),
        .ev_crc_error     (ev_crc_error),
        .ev_time_error    (ev_time_error),
        .ev_result_drop   (ev_result_drop),
        .ev_summary_drop  (ev_summary_drop),
        .ev_violation     (ev_violation),
        .ev_trigger       (ev_trigger),
        .ev_table_full    (ev_table_full),
        .stat_aligned     (stat_aligned),
        .tbl_fill_index   (tbl_fill_index),
        .tbl_fill_count   (tbl_fill_count),
        .tbl_read_count   (tbl_read_count),
        .cmd_swap         (cmd_swap),
        .tbl_read_request (tbl_read_request),
        .tbl_read_address (tbl_read_address),
        .tbl_read_data    (tbl_read_data),
        .tbl_read_done    (tbl_read_done),
        .irq_pending      (irq_pending),
        .reply_data       (reply_data),
        .reply_done       (reply_done)
    );

    // Complete reads
    // A core-domain reply seen in the first cycle belongs to the previous read, so wait one cycle.
    assign read_ready = ~register_core | (~read_first & reply_done);
    assign read_data = register_core ? reply_data : register_value;
    assign read_error = ~register_mapped;

    // Raise the interrupt
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= irq_pending;
        end
    end

    assign irq = irq_q;

    // Drive the configuration
    assign cfg_channel_enable = channel_enable_q;
    assign cfg_strobe_channel = strobe_channel_q;
    assign cfg_window = window_q;
    assign cfg_ui = ui_q;
    assign cfg_skew_limit = skew_limit_q;
    assign cfg_tie_limit = tie_limit_q;
    assign cfg_gap = gap_q;
    assign cfg_split = split_q;
    assign cfg_edges = edges_q;
    assign cfg_trigger_enable = trigger_enable_q;
    assign cfg_result_mode = result_mode_q;
    assign cfg_offset0 = offset_q[0];
    assign cfg_offset1 = offset_q[1];
    assign cfg_offset2 = offset_q[2];
    assign cfg_offset3 = offset_q[3];
    assign cfg_guard0 = guard_q[0];
    assign cfg_guard1 = guard_q[1];
    assign cfg_guard2 = guard_q[2];
    assign cfg_guard3 = guard_q[3];
    assign cfg_max_step0 = max_step_q[0];
    assign cfg_max_step1 = max_step_q[1];
    assign cfg_max_step2 = max_step_q[2];
    assign cfg_max_step3 = max_step_q[3];

endmodule
