// Channel partition

module vtie_channel #(
    parameter int LANE_FIFO_DEPTH = 48
) (
    input  logic        lane0_clk,
    input  logic        lane1_clk,
    input  logic        lane0_rst_n,
    input  logic        lane1_rst_n,
    input  logic [31:0] lane0_data,
    input  logic [31:0] lane1_data,
    input  logic        lane0_ctrl,
    input  logic        lane1_ctrl,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        cfg_enable,
    input  logic [55:0] cfg_offset,
    input  logic [19:0] cfg_guard,
    input  logic [23:0] cfg_max_step,
    output logic        rec_valid,
    output logic [63:0] rec_data,
    output logic        stat_aligned,
    output logic [1:0]  stat_crc_error,
    output logic        stat_time_error,
    input  logic        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // Shift clock through the core clock pin
    // In shift mode the top drives scan_clk onto core_clk, so the core domain needs no mux of its own. The lane
    // muxes take their shift clock from the core clock net, behind a delay that the clock-tree stage sets so that
    // the lane registers shift with the core registers.
    logic core_clock;
    logic lane0_clock;
    logic lane1_clock;

    assign core_clock = core_clk;

    vtie_clock_mux u_lane0_clock_mux (
        .clk_func (lane0_clk),
        .clk_scan (core_clk),
        .scan_mode(scan_mode),
        .clk_out  (lane0_clock)
    );

    vtie_clock_mux u_lane1_clock_mux (
        .clk_func (lane1_clk),
        .clk_scan (core_clk),
        .scan_mode(scan_mode),
        .clk_out  (lane1_clock)
    );

    // Register the block reset at the boundary, since it fans out to most of the partition
    logic block_rst_n;

    always_ff @(posedge core_clock) begin
        block_rst_n <= rst_n;
    end

    // Synchronize lane and block resets into each lane domain
    logic lane0_reset_n;
    logic lane0_block_reset_n;
    logic lane0_write_rst_n;
    logic lane1_reset_n;
    logic lane1_block_reset_n;
    logic lane1_write_rst_n;

    vtie_reset_sync u_lane0_reset_sync (
        .clk        (lane0_clock),
        .rst_n_async(lane0_rst_n),
        .rst_n_sync (lane0_reset_n)
    );

    vtie_reset_sync u_lane0_block_reset_sync (
        .clk        (lane0_clock),
        .rst_n_async(block_rst_n),
        .rst_n_sync (lane0_block_reset_n)
    );

    vtie_reset_sync u_lane1_reset_sync (
        .clk        (lane1_clock),
        .rst_n_async(lane1_rst_n),
        .rst_n_sync (lane1_reset_n)
    );

    vtie_reset_sync u_lane1_block_reset_sync (
        .clk        (lane1_clock),
        .rst_n_async(block_rst_n),
        .rst_n_sync (lane1_block_reset_n)
    );

    assign lane0_write_rst_n = lane0_reset_n & lane0_block_reset_n;
    assign lane1_write_rst_n = lane1_reset_n & lane1_block_reset_n;

    // Synchronize lane resets into the core domain
    logic lane0_core_reset_n;
    logic lane0_read_rst_n;
    logic lane1_core_reset_n;
    logic lane1_read_rst_n;

    vtie_reset_sync u_lane0_core_reset_sync (
        .clk        (core_clock),
        .rst_n_async(lane0_rst_n),
        .rst_n_sync (lane0_core_reset_n)
    );

    vtie_reset_sync u_lane1_core_reset_sync (
        .clk        (core_clock),
        .rst_n_async(lane1_rst_n),
        .rst_n_sync (lane1_core_reset_n)
    );

    assign lane0_read_rst_n = block_rst_n & lane0_core_reset_n;
    assign lane1_read_rst_n = block_rst_n & lane1_core_reset_n;

    // Lane receivers and elastic buffers
    logic        lane0_word_valid;
    logic [32:0] lane0_word;
    logic        lane0_head_valid;
    logic [32:0] lane0_head;
    logic        lane0_pop;
    logic        lane1_word_valid;
    logic [32:0] lane1_word;
    logic        lane1_head_valid;
    logic [32:0] lane1_head;
    logic        lane1_pop;

    vtie_lane_rx u_lane0_rx (
        .clk       (lane0_clock),
        .rst_n     (lane0_write_rst_n),
        .lane_data (lane0_data),
        .lane_ctrl (lane0_ctrl),
        .word_valid(lane0_word_valid),
        .word      (lane0_word)
    );

    vtie_elastic_buffer #(
        .DEPTH(LANE_FIFO_DEPTH)
    ) u_lane0_buffer (
        .write_clk   (lane0_clock),
        .write_rst_n (lane0_write_rst_n),
        .write_enable(lane0_word_valid),
        .write_data  (lane0_word),
        .read_clk    (core_clock),
        .read_rst_n  (lane0_read_rst_n),
        .read_pop    (lane0_pop),
        .head_valid  (lane0_head_valid),
        .head_data   (lane0_head)
    );

    vtie_lane_rx u_lane1_rx (
        .clk       (lane1_clock),
        .rst_n     (lane1_write_rst_n),
        .lane_data (lane1_data),
        .lane_ctrl (lane1_ctrl),
        .word_valid(lane1_word_valid),
        .word      (lane1_word)
    );

    vtie_elastic_buffer #(
        .DEPTH(LANE_FIFO_DEPTH)
    ) u_lane1_buffer (
        .write_clk   (lane1_clock),
        .write_rst_n (lane1_write_rst_n),
        .write_enable(lane1_word_valid),
        .write_data  (lane1_word),
        .read_clk    (core_clock),
        .read_rst_n  (lane1_read_rst_n),
        .read_pop    (lane1_pop),
        .head_valid  (lane1_head_valid),
        .head_data   (lane1_head)
    );

    // Hold the deskew unaligned while disabled or while a lane is in reset
    logic enable;
    logic deskew_enable;

    always_ff @(posedge core_clock) begin
        if (!block_rst_n) begin
            enable <= 1'b0;
        end else begin
            enable <= cfg_enable;
        end
    end

    assign deskew_enable = enable & lane0_core_reset_n & lane1_core_reset_n;

    // Deskew
    logic        pair_edge;
    logic        pair_marker;
    logic        pair_align;
    logic        pair_start;
    logic        pair_stop;
    logic [31:0] pair_lane0;
    logic [31:0] pair_lane1;

    vtie_deskew u_deskew (
        .clk        (core_clock),
        .rst_n      (block_rst_n),
        .enable     (deskew_enable),
        .head0_valid(lane0_head_valid),
        .head0_word (lane0_head),
        .pop0       (lane0_pop),
        .head1_valid(lane1_head_valid),
        .head1_word (lane1_head),
        .pop1       (lane1_pop),
        .pair_edge  (pair_edge),
        .pair_marker(pair_marker),
        .pair_align (pair_align),
        .pair_start (pair_start),
        .pair_stop  (pair_stop),
        .pair_lane0 (pair_lane0),
        .pair_lane1 (pair_lane1)
    );

    // CRC check
    logic [1:0] crc_error;

    vtie_crc_check u_crc_check (
        .clk       (core_clock),
        .rst_n     (block_rst_n),
        .pair_edge (pair_edge),
        .pair_align(pair_align),
        .pair_start(pair_start),
        .pair_lane0(pair_lane0),
        .pair_lane1(pair_lane1),
        .crc_error (crc_error)
    );

    assign stat_crc_error = crc_error;

    // Record decode
    vtie_record_decode u_record_decode (
        .clk            (core_clock),
        .rst_n          (block_rst_n),
        .cfg_offset     (cfg_offset),
        .cfg_guard      (cfg_guard),
        .cfg_max_step   (cfg_max_step),
        .pair_edge      (pair_edge),
        .pair_marker    (pair_marker),
        .pair_align     (pair_align),
        .pair_start     (pair_start),
        .pair_stop      (pair_stop),
        .pair_lane0     (pair_lane0[24:0]),
        .pair_lane1     (pair_lane1),
        .crc_error      (crc_error),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .stat_aligned   (stat_aligned),
        .stat_time_error(stat_time_error)
    );

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule
