// Clocks and resets

module vtie_clock_reset (
    input  logic core_clk,
    input  logic rst_n,
    input  logic scan_clk,
    input  logic scan_mode,
    output logic core_clk_muxed,
    output logic cfg_clk,
    output logic core_rst_n,
    output logic cfg_rst_n,
    output logic cfg_phase
);

    logic [3:0] core_reset_history_q;
    logic       divider_run;
    logic       cfg_divider_q;
    logic       cfg_phase_q;
    logic [2:0] cfg_reset_count_q;
    logic       cfg_rst_n_q;

    // Select the core clock
    vtie_clock_mux u_core_clock_mux (
        .clk_func (core_clk),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (core_clk_muxed)
    );

    // Synchronize the block reset
    vtie_reset_sync #(
        .STAGES(2)
    ) u_core_reset_sync (
        .clk        (core_clk_muxed),
        .rst_n_async(rst_n),
        .rst_n_sync (core_rst_n)
    );

    always_ff @(posedge core_clk_muxed) begin
        core_reset_history_q <= {core_reset_history_q[2:0], core_rst_n};
    end

    // Divide the core clock by two
    // The divider keeps running through reset and is cleared once, in the fourth cycle of reset.
    // A clear can stretch one cfg_clk cycle to three core cycles, so it waits until the cfg_clk
    // domain has taken its reset. An earlier clear stretches a cycle that can still carry an
    // AXI4-Lite response, which a master counting core cycles would see twice.
    // Keep the if form: while the reset history is unknown, a four-state simulation takes the
    // clear branch, so the divider resolves at power-up.
    // The phase flop copies the divider rather than toggling on its own. A reset that is low from
    // power-up can leave no falling edge in the history, so the clear never comes, and two free
    // toggles would keep whatever relation their start values gave them.
    assign divider_run = core_reset_history_q[2] | ~core_reset_history_q[3];

    always_ff @(posedge core_clk_muxed) begin
        if (divider_run) begin
            cfg_divider_q <= ~cfg_divider_q;
            cfg_phase_q   <= cfg_divider_q;
        end else begin
            cfg_divider_q <= 1'b0;
            cfg_phase_q   <= 1'b1;
        end
    end

    assign cfg_phase = cfg_phase_q;

    // Select the configuration clock
    // In shift mode the configuration registers take the selected core clock, which the clock-tree stage delays
    // by the divider's own path, so that they shift with the core registers.
    vtie_clock_mux u_cfg_clock_mux (
        .clk_func (cfg_divider_q),
        .clk_scan (core_clk_muxed),
        .scan_mode(scan_mode),
        .clk_out  (cfg_clk)
    );

    // Hold the configuration reset for eight core cycles
    // Change it only on core edges between cfg_clk edges. A cfg_clk edge then sees the same value
    // in RTL simulation, where cfg_clk rises a delta after core_clk, as in the netlist.
    always_ff @(posedge core_clk_muxed) begin
        if (!core_rst_n) begin
            cfg_reset_count_q <= 3'd0;
        end else if (cfg_reset_count_q != 3'd7) begin
            cfg_reset_count_q <= cfg_reset_count_q + 3'd1;
        end
    end

    always_ff @(posedge core_clk_muxed) begin
        if (!cfg_phase_q) begin
            cfg_rst_n_q <= core_rst_n & (cfg_reset_count_q == 3'd7);
        end
    end

    assign cfg_rst_n = cfg_rst_n_q;

endmodule
