// Four-state reset bench of the top
`timescale 1ns / 1ps

module vtie_four_state_tb;

    localparam real CORE_PERIOD_NS = 0.8889;
    localparam real LANE_PERIOD_NS = 1.9994;
    localparam int  RESET_CYCLES = 16;
    localparam int  HANDSHAKE_LIMIT = 64;
    localparam int  IDLE_CYCLES = 32;
    localparam int  OUTPUTS = 17;
    localparam logic [15:0] WINDOW = 16'h018;

    // Clocks
    logic       core_clk = 1'b0;
    logic [7:0] lane_clk = '0;
    logic       scan_clk = 1'b0;
    int         cycle = -RESET_CYCLES;
    int         restart_value = 0;
    bit         restart = 1'b0;

    initial begin
        forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end

    // Start each lane clock at its own phase, since the lanes are asynchronous to the core
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
        initial begin
            #(0.137 + 0.211 * lane);
            forever #(LANE_PERIOD_NS / 2.0) lane_clk[lane] = ~lane_clk[lane];
        end
    end

    // Count core cycles from the end of each reset, negative while it lasts
    always @(posedge core_clk) begin
        cycle <= restart ? restart_value : cycle + 1;
    end

    // Inputs
    logic        rst_n = 1'b0;
    logic [7:0]  lane_rst_n = '0;
    logic        lanes_running = 1'b0;
    logic        res_ready = 1'b0;
    logic        axi_awvalid = 1'b0;
    logic [15:0] axi_awaddr = '0;
    logic        axi_wvalid = 1'b0;
    logic [31:0] axi_wdata = '0;
    logic [3:0]  axi_wstrb = '0;
    logic        axi_bready = 1'b0;
    logic        axi_arvalid = 1'b0;
    logic [15:0] axi_araddr = '0;
    logic        axi_rready = 1'b0;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;

    // Outputs
    logic        cfg_clk_out;
    logic        res_valid;
    logic [63:0] res_data;
    logic        trigger;
    logic        axi_awready;
    logic        axi_wready;
    logic        axi_bvalid;
    logic [1:0]  axi_bresp;
    logic        axi_arready;
    logic        axi_rvalid;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        irq;
    logic [7:0]  scan_out;

    vtie_top dut (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .cfg_clk_out    (cfg_clk_out),
        .ch0_lane0_clk  (lane_clk[0]),
        .ch0_lane0_rst_n(lane_rst_n[0]),
        .ch0_lane0_data (32'd0),
        .ch0_lane0_ctrl (1'b0),
        .ch0_lane1_clk  (lane_clk[1]),
        .ch0_lane1_rst_n(lane_rst_n[1]),
        .ch0_lane1_data (32'd0),
        .ch0_lane1_ctrl (1'b0),
        .ch1_lane0_clk  (lane_clk[2]),
        .ch1_lane0_rst_n(lane_rst_n[2]),
        .ch1_lane0_data (32'd0),
        .ch1_lane0_ctrl (1'b0),
        .ch1_lane1_clk  (lane_clk[3]),
        .ch1_lane1_rst_n(lane_rst_n[3]),
        .ch1_lane1_data (32'd0),
        .ch1_lane1_ctrl (1'b0),
        .ch2_lane0_clk  (lane_clk[4]),
        .ch2_lane0_rst_n(lane_rst_n[4]),
        .ch2_lane0_data (32'd0),
        .ch2_lane0_ctrl (1'b0),
        .ch2_lane1_clk  (lane_clk[5]),
        .ch2_lane1_rst_n(lane_rst_n[5]),
        .ch2_lane1_data (32'd0),
        .ch2_lane1_ctrl (1'b0),
        .ch3_lane0_clk  (lane_clk[6]),
        .ch3_lane0_rst_n(lane_rst_n[6]),
        .ch3_lane0_data (32'd0),
        .ch3_lane0_ctrl (1'b0),
        .ch3_lane1_clk  (lane_clk[7]),
        .ch3_lane1_rst_n(lane_rst_n[7]),
        .ch3_lane1_data (32'd0),
        .ch3_lane1_ctrl (1'b0),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_ready      (res_ready),
        .trigger        (trigger),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_awaddr),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (axi_bresp),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .irq            (irq),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Control outputs under watch
    string names [OUTPUTS] = '{"cfg_clk_out", "res_valid", "trigger", "axi_awready", "axi_wready", "axi_bvalid",
                               "axi_arready", "axi_rvalid", "irq", "scan_out[0]", "scan_out[1]", "scan_out[2]",
                               "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
    logic [OUTPUTS-1:0] watched;
    assign watched = {scan_out[7:0], irq, axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, trigger,
                      res_valid, cfg_clk_out};

    bit checking = 1'b0;
    string phase = "power-up";
    int unknown_samples [OUTPUTS];
    int first_unknown [OUTPUTS];
    int known_from [OUTPUTS];
    int errors = 0;
    int payload_errors = 0;
    int divider_errors = 0;
    logic previous_cfg_clk = 1'bx;

    // Sample every output in the middle of each core cycle
    always @(negedge core_clk) begin
        for (int index = 0; index < OUTPUTS; index++) begin
            if ($isunknown(watched[index])) begin
                known_from[index] = cycle + 1;
                if (checking) begin
                    if (unknown_samples[index] == 0) begin
                        first_unknown[index] = cycle;
                        $display("ERROR %s is %b at cycle %0d (%s reset)", names[index], watched[index], cycle, phase);
                    end
                    unknown_samples[index]++;
                end
            end
        end

        // Data that go with a valid must be known while it is high
        if (checking) begin
            if (res_valid === 1'b1 && $isunknown(res_data)) begin
                payload_errors++;
                $display("ERROR res_data unknown with res_valid at cycle %0d (%s reset)", cycle, phase);
            end
            if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
                payload_errors++;
                $display("ERROR axi_bresp unknown with axi_bvalid at cycle %0d (%s reset)", cycle, phase);
            end
            if (axi_rvalid === 1'b1 && ($isunknown(axi_rresp) || $isunknown(axi_rdata))) begin
                payload_errors++;
                $display("ERROR axi_rresp or axi_rdata unknown with axi_rvalid at cycle %0d (%s reset)", cycle, phase);
            end
        end

        // Outside reset cfg_clk_out is the core clock divided by two
        if (checking && rst_n === 1'b1 && previous_cfg_clk !== 1'bx && cfg_clk_out === previous_cfg_clk) begin
            if (divider_errors == 0) begin
                $display("ERROR cfg_clk_out did not toggle at cycle %0d (%s reset)", cycle, phase);
            end
            divider_errors++;
        end
        previous_cfg_clk = checking && rst_n === 1'b1 ? cfg_clk_out : 1'bx;
    end

    // Wait for the sample point before the next cfg_clk rising edge
    task automatic cfg_sample(output bit found);
        found = 1'b0;
        for (int waited = 0; waited < HANDSHAKE_LIMIT && !found; waited++) begin
            @(negedge core_clk);
            found = cfg_clk_out === 1'b0;
        end
    endtask

    // Write one register and take its response
    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        bit found;
        bit address_taken;
        bit data_taken;
        int start;
        start = cycle;
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_bready = 1'b1;
        while (axi_awvalid || axi_wvalid) begin
            cfg_sample(found);
            if (!found || cycle - start > HANDSHAKE_LIMIT) begin
                $display("ERROR time-out: write address or data not taken by cycle %0d (%s reset)", cycle, phase);
                errors++;
                axi_awvalid = 1'b0;
                axi_wvalid = 1'b0;
                axi_bready = 1'b0;
                return;
            end
            address_taken = axi_awvalid && axi_awready === 1'b1;
            data_taken = axi_wvalid && axi_wready === 1'b1;
            if (address_taken || data_taken) begin
                @(posedge core_clk);
                $display("write %s taken at cycle %0d",
                         address_taken && data_taken ? "address and data" : address_taken ? "address" : "data", cycle);
                #0.1;
                axi_awvalid &= !address_taken;
                axi_wvalid &= !data_taken;
            end
        end
        do begin
            cfg_sample(found);
        end while (found && axi_bvalid !== 1'b1 && cycle - start <= HANDSHAKE_LIMIT);
        if (axi_bvalid !== 1'b1) begin
            $display("ERROR time-out: no write response by cycle %0d (%s reset)", cycle, phase);
            errors++;
        end else if (axi_bresp !== 2'b00) begin
            $display("ERROR write response %b at cycle %0d (%s reset)", axi_bresp, cycle, phase);
            errors++;
        end else begin
            $display("write response OKAY at cycle %0d", cycle);
        end
        @(posedge core_clk);
        #0.1 axi_bready = 1'b0;
    endtask

    // Read one register and compare it
    task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
        bit found;
        int start;
        start = cycle;
        axi_araddr = address;
        axi_arvalid = 1'b1;
        axi_rready = 1'b1;
        while (axi_arvalid) begin
            cfg_sample(found);
            if (!found || cycle - start > HANDSHAKE_LIMIT) begin
                $display("ERROR time-out: read address not taken by cycle %0d (%s reset)", cycle, phase);
                errors++;
                axi_arvalid = 1'b0;
                axi_rready = 1'b0;
                return;
            end
            if (axi_arready === 1'b1) begin
                @(posedge core_clk);
                $display("read address taken at cycle %0d", cycle);
                #0.1 axi_arvalid = 1'b0;
            end
        end
        do begin
            cfg_sample(found);
        end while (found && axi_rvalid !== 1'b1 && cycle - start <= HANDSHAKE_LIMIT);
        if (axi_rvalid !== 1'b1) begin
            $display("ERROR time-out: no read data by cycle %0d (%s reset)", cycle, phase);
            errors++;
        end else if (axi_rresp !== 2'b00 || axi_rdata !== expected) begin
            $display("ERROR read %h with response %b at cycle %0d (%s reset), expected %h", axi_rdata, axi_rresp,
                     cycle, phase, expected);
            errors++;
        end else begin
            $display("read %h OKAY at cycle %0d", axi_rdata, cycle);
        end
        @(posedge core_clk);
        #0.1 axi_rready = 1'b0;
    endtask

    // Hold the block reset for its minimum length
    task automatic release_reset();
        repeat (RESET_CYCLES - 1) @(posedge core_clk);
        #0.1 restart = 1'b1;
        restart_value = 0;
        @(posedge core_clk);
        #0.1 restart = 1'b0;
        rst_n = 1'b1;
        $display("reset released at cycle 0");
    endtask

    task automatic report();
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_samples[index] == 0) begin
                $display("output %-12s value %b known from cycle %0d unknown 0", names[index], watched[index],
                         known_from[index]);
            end else begin
                $display("output %-12s value %b known from cycle %0d unknown %0d first %0d", names[index],
                         watched[index], known_from[index], unknown_samples[index], first_unknown[index]);
            end
        end
        foreach (unknown_samples[index]) begin
            errors += unknown_samples[index] ? 1 : 0;
        end
        errors += payload_errors + divider_errors;
        $display("%s", errors ? "BENCH FAIL" : "BENCH PASS");
    endtask

    // Power up with no register initialised, then a warm reset
    initial begin
        void'($value$plusargs("lanes_running=%b", lanes_running));
        lane_rst_n = lanes_running ? 8'hFF : 8'h00;
        foreach (known_from[index]) begin
            known_from[index] = -RESET_CYCLES;
        end
        $display("power-up reset, %0d core cycles, lane resets %s", RESET_CYCLES,
                 lanes_running ? "inactive" : "held low");
        release_reset();
        checking = 1'b1;
        write_register(WINDOW, 32'h5A3C_0F96);
        read_register(WINDOW, 32'h5A3C_0F96);
        repeat (IDLE_CYCLES) @(posedge core_clk);

        $display("warm reset, %0d core cycles, at cycle %0d", RESET_CYCLES, cycle);
        phase = "warm";
        @(negedge core_clk);
        restart = 1'b1;
        restart_value = -RESET_CYCLES;
        @(posedge core_clk);
        #0.1 restart = 1'b0;
        rst_n = 1'b0;
        release_reset();
        write_register(WINDOW, 32'hC3A5_1E87);
        read_register(WINDOW, 32'hC3A5_1E87);
        repeat (IDLE_CYCLES) @(posedge core_clk);
        report();
        $finish;
    end

endmodule
