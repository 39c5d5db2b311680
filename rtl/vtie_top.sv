// Vestry-TIE top

module vtie_top (
    input  logic        core_clk,
    input  logic        rst_n,
    output logic        cfg_clk_out,

    input  logic        ch0_lane0_clk,
    input  logic        ch0_lane0_rst_n,
    input  logic [31:0] ch0_lane0_data,
    input  logic        ch0_lane0_ctrl,

    input  logic        ch0_lane1_clk,
    input  logic        ch0_lane1_rst_n,
    input  logic [31:0] ch0_lane1_data,
    input  logic        ch0_lane1_ctrl,

    input  logic        ch1_lane0_clk,
    input  logic        ch1_lane0_rst_n,
    input  logic [31:0] ch1_lane0_data,
    input  logic        ch1_lane0_ctrl,

    input  logic        ch1_lane1_clk,
    input  logic        ch1_lane1_rst_n,
    input  logic [31:0] ch1_lane1_data,
    input  logic        ch1_lane1_ctrl,

    input  logic        ch2_lane0_clk,
    input  logic        ch2_lane0_rst_n,
    input  logic [31:0] ch2_lane0_data,
    input  logic        ch2_lane0_ctrl,

    input  logic        ch2_lane1_clk,
    input  logic        ch2_lane1_rst_n,
    input  logic [31:0] ch2_lane1_data,
    input  logic        ch2_lane1_ctrl,

    input  logic        ch3_lane0_clk,
    input  logic        ch3_lane0_rst_n,
    input  logic [31:0] ch3_lane0_data,
    input  logic        ch3_lane0_ctrl,

    input  logic        ch3_lane1_clk,
    input  logic        ch3_lane1_rst_n,
    input  logic [31:0] ch3_lane1_data,
    input  logic        ch3_lane1_ctrl,

    output logic        res_valid,
    output logic [63:0] res_data,
    input  logic        res_ready,

    output logic        trigger,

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

    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        scan_mode,
    // Scan chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    logic             core_clk_muxed;
    logic             cfg_clk;
    logic             core_rst_n;
    logic             cfg_rst_n;
    logic             cfg_phase;

    logic [3:0]       cfg_channel_enable;
    logic [1:0]       cfg_strobe_channel;
    logic [31:0]      cfg_window;
    logic [31:0]      cfg_ui;
    logic [30:0]      cfg_skew_limit;
    logic [30:0]      cfg_tie_limit;
    logic [31:0]      cfg_gap;
    logic [31:0]      cfg_split;
    logic [7:0]       cfg_edges;
    logic [1:0]       cfg_trigger_enable;
    logic             cfg_result_mode;
    logic [3:0][55:0] cfg_offset;
    logic [3:0][19:0] cfg_guard;
    logic [3:0][23:0] cfg_max_step;
    logic             cmd_swap;

    logic [3:0]       rec_valid;
    logic [3:0][63:0] rec_data;
    logic [3:0]       stat_aligned;
    logic [7:0]       stat_crc_error;
    logic [3:0]       stat_time_error;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][3:0]  channel_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [3:0][1:0]  head_valid;
    logic [3:0][55:0] head_key0;
    logic [3:0][55:0] head_key1;
    logic [3:0][1:0]  head_marker;
    logic [3:0][1:0]  head_polarity;
    logic [3:0]       rule_member;
    logic [3:0]       rule_watermark;
    logic [3:0][1:0]  head_pop;
    logic [55:0]      last_key;
    logic             last_key_valid;
    logic [3:0]       queue_aligned;
    logic [3:0]       ev_queue_drop;
    logic [3:0]       ev_late_drop;

    logic [1:0]       mrg_valid;
    logic [1:0]       mrg_channel0;
    logic [1:0]       mrg_channel1;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]       mrg_polarity;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [55:0]      mrg_time0;
    logic [55:0]      mrg_time1;

    logic [1:0]       edge_valid;
    logic [1:0]       edge_channel0;
    logic [1:0]       edge_channel1;
    logic [55:0]      edge_time0;
    logic [55:0]      edge_time1;
    logic [1:0]       edge_strobe;
    logic [1:0]       edge_in_burst;
    logic [1:0]       edge_start;
    logic [1:0]       edge_read;
    logic [1:0]       edge_close_before;
    logic [55:0]      strobe_last_time;
    logic [55:0]      strobe_previous_time;
    logic [1:0]       strobe_seen;

    logic             ev_trigger;
    logic [1:0]       ev_violation;
    logic             result_valid;
    logic [63:0]      result_data;
    logic             summary_valid;
    logic [127:0]     summary_data;
    logic             ev_result_drop;

    logic             tbl_fill_index;
    logic [8:0]       tbl_fill_count;
    logic [8:0]       tbl_read_count;
    logic             tbl_read_request;
    logic [9:0]       tbl_read_address;
    logic [31:0]      tbl_read_data;
    logic             tbl_read_done;
    logic             ev_summary_drop;
    logic             ev_table_full;

    // Generate clocks and resets
    vtie_clock_reset u_clock_reset (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .core_clk_muxed(core_clk_muxed),
        .cfg_clk       (cfg_clk),
        .core_rst_n    (core_rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .cfg_phase     (cfg_phase)
    );

    assign cfg_clk_out = cfg_clk;

    // Receive the channels
    // The selected core clock carries scan_clk into each partition in shift mode
    vtie_channel u_channel0 (
        .lane0_clk      (ch0_lane0_clk),
        .lane1_clk      (ch0_lane1_clk),
        .lane0_rst_n    (ch0_lane0_rst_n),
        .lane1_rst_n    (ch0_lane1_rst_n),
        .lane0_data     (ch0_lane0_data),
        .lane1_data     (ch0_lane1_data),
        .lane0_ctrl     (ch0_lane0_ctrl),
        .lane1_ctrl     (ch0_lane1_ctrl),
        .core_clk       (core_clk_muxed),
        .rst_n          (core_rst_n),
        .cfg_enable     (cfg_channel_enable[0]),
        .cfg_offset     (cfg_offset[0]),
        .cfg_guard      (cfg_guard[0]),
        .cfg_max_step   (cfg_max_step[0]),
        .rec_valid      (rec_valid[0]),
        .rec_data       (rec_data[0]),
        .stat_aligned   (stat_aligned[0]),
        .stat_crc_error (stat_crc_error[1:0]),
        .stat_time_error(stat_time_error[0]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (4'd0),
        .scan_out       (channel_scan_out[0])
    );

    vtie_channel u_channel1 (
        .lane0_clk      (ch1_lane0_clk),
        .lane1_clk      (ch1_lane1_clk),
        .lane0_rst_n    (ch1_lane0_rst_n),
        .lane1_rst_n    (ch1_lane1_rst_n),
        .lane0_data     (ch1_lane0_data),
        .lane1_data     (ch1_lane1_data),
        .lane0_ctrl     (ch1_lane0_ctrl),
        .lane1_ctrl     (ch1_lane1_ctrl),
        .core_clk       (core_clk_muxed),
        .rst_n          (core_rst_n),
        .cfg_enable     (cfg_channel_enable[1]),
        .cfg_offset     (cfg_offset[1]),
        .cfg_guard      (cfg_guard[1]),
        .cfg_max_step   (cfg_max_step[1]),
        .rec_valid      (rec_valid[1]),
        .rec_data       (rec_data[1]),
        .stat_aligned   (stat_aligned[1]),
        .stat_crc_error (stat_crc_error[3:2]),
        .stat_time_error(stat_time_error[1]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (4'd0),
        .scan_out       (channel_scan_out[1])
    );

    vtie_channel u_channel2 (
        .lane0_clk      (ch2_lane0_clk),
        .lane1_clk      (ch2_lane1_clk),
        .lane0_rst_n    (ch2_lane0_rst_n),
        .lane1_rst_n    (ch2_lane1_rst_n),
        .lane0_data     (ch2_lane0_data),
        .lane1_data     (ch2_lane1_data),
        .lane0_ctrl     (ch2_lane0_ctrl),
        .lane1_ctrl     (ch2_lane1_ctrl),
        .core_clk       (core_clk_muxed),
        .rst_n          (core_rst_n),
        .cfg_enable     (cfg_channel_enable[2]),
        .cfg_offset     (cfg_offset[2]),
        .cfg_guard      (cfg_guard[2]),
        .cfg_max_step   (cfg_max_step[2]),
        .rec_valid      (rec_valid[2]),
        .rec_data       (rec_data[2]),
        .stat_aligned   (stat_aligned[2]),
        .stat_crc_error (stat_crc_error[5:4]),
        .stat_time_error(stat_time_error[2]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (4'd0),
        .scan_out       (channel_scan_out[2])
    );

    vtie_channel u_channel3 (
        .lane0_clk      (ch3_lane0_clk),
        .lane1_clk      (ch3_lane1_clk),
        .lane0_rst_n    (ch3_lane0_rst_n),
        .lane1_rst_n    (ch3_lane1_rst_n),
        .lane0_data     (ch3_lane0_data),
        .lane1_data     (ch3_lane1_data),
        .lane0_ctrl     (ch3_lane0_ctrl),
        .lane1_ctrl     (ch3_lane1_ctrl),
        .core_clk       (core_clk_muxed),
        .rst_n          (core_rst_n),
        .cfg_enable     (cfg_channel_enable[3]),
        .cfg_offset     (cfg_offset[3]),
        .cfg_guard      (cfg_guard[3]),
        .cfg_max_step   (cfg_max_step[3]),
        .rec_valid      (rec_valid[3]),
        .rec_data       (rec_data[3]),
        .stat_aligned   (stat_aligned[3]),
        .stat_crc_error (stat_crc_error[7:6]),
        .stat_time_error(stat_time_error[3]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (4'd0),
        .scan_out       (channel_scan_out[3])
    );

    // Queue the records
    vtie_edge_queue #(
        .CHANNEL(0)
    ) u_queue0 (
        .clk               (core_clk_muxed),
        .rst_n             (core_rst_n),
        .cfg_window        (cfg_window),
        .cfg_strobe_channel(cfg_strobe_channel),
        .rec_valid         (rec_valid[0]),
        .rec_data          (rec_data[0]),
        .stat_aligned      (stat_aligned[0]),
        .last_key          (last_key),
        .last_key_valid    (last_key_valid),
        .head_pop          (head_pop[0]),
        .head_valid        (head_valid[0]),
        .head_key0         (head_key0[0]),
        .head_key1         (head_key1[0]),
        .head_marker       (head_marker[0]),
        .head_polarity     (head_polarity[0]),
        .rule_member       (rule_member[0]),
        .rule_watermark    (rule_watermark[0]),
        .aligned           (queue_aligned[0]),
        .ev_queue_drop     (ev_queue_drop[0]),
        .ev_late_drop      (ev_late_drop[0])
    );

    vtie_edge_queue #(
        .CHANNEL(1)
    ) u_queue1 (
        .clk               (core_clk_muxed),
        .rst_n             (core_rst_n),
        .cfg_window        (cfg_window),
        .cfg_strobe_channel(cfg_strobe_channel),
        .rec_valid         (rec_valid[1]),
        .rec_data          (rec_data[1]),
        .stat_aligned      (stat_aligned[1]),
        .last_key          (last_key),
        .last_key_valid    (last_key_valid),
        .head_pop          (head_pop[1]),
        .head_valid        (head_valid[1]),
        .head_key0         (head_key0[1]),
        .head_key1         (head_key1[1]),
        .head_marker       (head_marker[1]),
        .head_polarity     (head_polarity[1]),
        .rule_member       (rule_member[1]),
        .rule_watermark    (rule_watermark[1]),
        .aligned           (queue_aligned[1]),
        .ev_queue_drop     (ev_queue_drop[1]),
        .ev_late_drop      (ev_late_drop[1])
    );

    vtie_edge_queue #(
        .CHANNEL(2)
    ) u_queue2 (
        .clk               (core_clk_muxed),
        .rst_n             (core_rst_n),
        .cfg_window        (cfg_window),
        .cfg_strobe_channel(cfg_strobe_channel),
        .rec_valid         (rec_valid[2]),
        .rec_data          (rec_data[2]),
        .stat_aligned      (stat_aligned[2]),
        .last_key          (last_key),
        .last_key_valid    (last_key_valid),
        .head_pop          (head_pop[2]),
        .head_valid        (head_valid[2]),
        .head_key0         (head_key0[2]),
        .head_key1         (head_key1[2]),
        .head_marker       (head_marker[2]),
        .head_polarity     (head_polarity[2]),
        .rule_member       (rule_member[2]),
        .rule_watermark    (rule_watermark[2]),
        .aligned           (queue_aligned[2]),
        .ev_queue_drop     (ev_queue_drop[2]),
        .ev_late_drop      (ev_late_drop[2])
    );

    vtie_edge_queue #(
        .CHANNEL(3)
    ) u_queue3 (
        .clk               (core_clk_muxed),
        .rst_n             (core_rst_n),
        .cfg_window        (cfg_window),
        .cfg_strobe_channel(cfg_strobe_channel),
        .rec_valid         (rec_valid[3]),
        .rec_data          (rec_data[3]),
        .stat_aligned      (stat_aligned[3]),
        .last_key          (last_key),
        .last_key_valid    (last_key_valid),
        .head_pop          (head_pop[3]),
        .head_valid        (head_valid[3]),
        .head_key0         (head_key0[3]),
        .head_key1         (head_key1[3]),
        .head_marker       (head_marker[3]),
        .head_polarity     (head_polarity[3]),
        .rule_member       (rule_member[3]),
        .rule_watermark    (rule_watermark[3]),
        .aligned           (queue_aligned[3]),
        .ev_queue_drop     (ev_queue_drop[3]),
        .ev_late_drop      (ev_late_drop[3])
    );

    // Merge the queues in time order
    vtie_merge u_merge (
        .clk               (core_clk_muxed),
        .rst_n             (core_rst_n),
        .cfg_window        (cfg_window),
        .cfg_strobe_channel(cfg_strobe_channel),
        .head_valid        (head_valid),
        .head_key0         (head_key0),
        .head_key1         (head_key1),
        .head_marker       (head_marker),
        .head_polarity     (head_polarity),
        .rule_member       (rule_member),
        .rule_watermark    (rule_watermark),
        .head_pop          (head_pop),
        .last_key          (last_key),
        .last_key_valid    (last_key_valid),
        .mrg_valid         (mrg_valid),
        .mrg_channel0      (mrg_channel0),
        .mrg_channel1      (mrg_channel1),
        .mrg_polarity      (mrg_polarity),
        .mrg_time0         (mrg_time0),
        .mrg_time1         (mrg_time1)
    );

    // Classify bursts
    vtie_burst_classifier u_classifier (
        .clk                 (core_clk_muxed),
        .rst_n               (core_rst_n),
        .mrg_valid           (mrg_valid),
        .mrg_channel0        (mrg_channel0),
        .mrg_channel1        (mrg_channel1),
        .mrg_time0           (mrg_time0),
        .mrg_time1           (mrg_time1),
        .cfg_strobe_channel  (cfg_strobe_channel),
        .cfg_gap             (cfg_gap),
        .cfg_split           (cfg_split),
        .cfg_edges           (cfg_edges),
        .edge_valid          (edge_valid),
        .edge_channel0       (edge_channel0),
        .edge_channel1       (edge_channel1),
        .edge_time0          (edge_time0),
        .edge_time1          (edge_time1),
        .edge_strobe         (edge_strobe),
        .edge_in_burst       (edge_in_burst),
        .edge_start          (edge_start),
        .edge_read           (edge_read),
        .edge_close_before   (edge_close_before),
        .strobe_last_time    (strobe_last_time),
        .strobe_previous_time(strobe_previous_time),
        .strobe_seen         (strobe_seen)
    );

    // Measure skew and TIE
    vtie_measure u_measure (
        .clk                 (core_clk_muxed),
        .rst_n               (core_rst_n),
        .edge_valid          (edge_valid),
        .edge_channel0       (edge_channel0),
        .edge_channel1       (edge_channel1),
        .edge_time0          (edge_time0),
        .edge_time1          (edge_time1),
        .edge_strobe         (edge_strobe),
        .edge_in_burst       (edge_in_burst),
        .edge_start          (edge_start),
        .edge_read           (edge_read),
        .edge_close_before   (edge_close_before),
        .strobe_last_time    (strobe_last_time),
        .strobe_previous_time(strobe_previous_time),
        .strobe_seen         (strobe_seen),
        .cfg_ui              (cfg_ui),
        .cfg_skew_limit      (cfg_skew_limit),
        .cfg_tie_limit       (cfg_tie_limit),
        .cfg_trigger_enable  (cfg_trigger_enable),
        .cfg_result_mode     (cfg_result_mode),
        .trigger             (trigger),
        .ev_trigger          (ev_trigger),
        .ev_violation        (ev_violation),
        .result_valid        (result_valid),
        .result_data         (result_data),
        .summary_valid       (summary_valid),
        .summary_data        (summary_data)
    );

    // Store burst summaries
    vtie_burst_table u_burst_table (
        .clk             (core_clk_muxed),
        .rst_n           (core_rst_n),
        .summary_valid   (summary_valid),
        .summary_data    (summary_data),
        .cmd_swap        (cmd_swap),
        .tbl_fill_index  (tbl_fill_index),
        .tbl_fill_count  (tbl_fill_count),
        .tbl_read_count  (tbl_read_count),
        .tbl_read_request(tbl_read_request),
        .tbl_read_address(tbl_read_address),
        .tbl_read_data   (tbl_read_data),
        .tbl_read_done   (tbl_read_done),
        .ev_summary_drop (ev_summary_drop),
        .ev_table_full   (ev_table_full)
    );

    // Send results
    vtie_result_port u_result_port (
        .clk           (core_clk_muxed),
        .rst_n         (core_rst_n),
        .result_valid  (result_valid),
        .result_data   (result_data),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_ready     (res_ready),
        .ev_result_drop(ev_result_drop)
    );

    // Serve the registers
    vtie_regs u_regs (
        .cfg_clk           (cfg_clk),
        .cfg_rst_n         (cfg_rst_n),
        .core_clk          (core_clk_muxed),
        .core_rst_n        (core_rst_n),
        .cfg_phase         (cfg_phase),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .irq               (irq),
        .cfg_channel_enable(cfg_channel_enable),
        .cfg_strobe_channel(cfg_strobe_channel),
        .cfg_window        (cfg_window),
        .cfg_ui            (cfg_ui),
        .cfg_skew_limit    (cfg_skew_limit),
        .cfg_tie_limit     (cfg_tie_limit),
        .cfg_gap           (cfg_gap),
        .cfg_split         (cfg_split),
        .cfg_edges         (cfg_edges),
        .cfg_trigger_enable(cfg_trigger_enable),
        .cfg_result_mode   (cfg_result_mode),
        .cfg_offset0       (cfg_offset[0]),
        .cfg_offset1       (cfg_offset[1]),
        .cfg_offset2       (cfg_offset[2]),
        .cfg_offset3       (cfg_offset[3]),
        .cfg_guard0        (cfg_guard[0]),
        .cfg_guard1        (cfg_guard[1]),
        .cfg_guard2        (cfg_guard[2]),
        .cfg_guard3        (cfg_guard[3]),
        .cfg_max_step0     (cfg_max_step[0]),
        .cfg_max_step1     (cfg_max_step[1]),
        .cfg_max_step2     (cfg_max_step[2]),
        .cfg_max_step3     (cfg_max_step[3]),
        .cmd_swap          (cmd_swap),
        .ev_queue_drop     (ev_queue_drop),
        .ev_late_drop      (ev_late_drop),
        .ev_crc_error      (stat_crc_error),
        .ev_time_error     (stat_time_error),
        .ev_result_drop    (ev_result_drop),
        .ev_summary_drop   (ev_summary_drop),
        .ev_violation      (ev_violation),
        .ev_trigger        (ev_trigger),
        .ev_table_full     (ev_table_full),
        .stat_aligned      (queue_aligned),
        .tbl_fill_index    (tbl_fill_index),
        .tbl_fill_count    (tbl_fill_count),
        .tbl_read_count    (tbl_read_count),
        .tbl_read_request  (tbl_read_request),
        .tbl_read_address  (tbl_read_address),
        .tbl_read_data     (tbl_read_data),
        .tbl_read_done     (tbl_read_done)
    );

    // Tie off the scan outputs until the chains are stitched
    assign scan_out = 8'd0;

endmodule
