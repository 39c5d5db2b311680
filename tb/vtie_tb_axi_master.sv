// AXI4-Lite master
`timescale 1ns / 1ps

module vtie_tb_axi_master (
    input  logic        core_clk,
    input  logic        cfg_clk,
    output logic        axi_awvalid,
    input  logic        axi_awready,
    output logic [15:0] axi_awaddr,
    output logic        axi_wvalid,
    input  logic        axi_wready,
    output logic [31:0] axi_wdata,
    output logic [3:0]  axi_wstrb,
    input  logic        axi_bvalid,
    output logic        axi_bready,
    input  logic [1:0]  axi_bresp,
    output logic        axi_arvalid,
    input  logic        axi_arready,
    output logic [15:0] axi_araddr,
    input  logic        axi_rvalid,
    output logic        axi_rready,
    input  logic [31:0] axi_rdata,
    input  logic [1:0]  axi_rresp,
    input  logic        quiet,
    output int          errors
);

    // Outputs change just after a cfg_clk rising edge and are sampled just before the next one
    task automatic drive_point();
        @(negedge core_clk iff cfg_clk === 1'b1);
    endtask

    task automatic sample_point();
        @(negedge core_clk iff cfg_clk === 1'b0);
    endtask

    longint cfg_cycle = 0;
    bit     abort = 0;
    bit     armed = 0;
    always @(negedge core_clk) begin
        if (cfg_clk === 1'b0) begin
            cfg_cycle <= cfg_cycle + 1;
        end
    end

    // Port trace for a cycle window given with +axi_from and +axi_to (cfg cycles)
    longint trace_first = 0;
    longint trace_last = -1;
    initial begin
        void'($value$plusargs("axi_from=%d", trace_first));
        void'($value$plusargs("axi_to=%d", trace_last));
    end
    always @(negedge core_clk) begin
        if (cfg_clk === 1'b0 && cfg_cycle >= trace_first && cfg_cycle <= trace_last) begin
            $display("axi cfg cycle %0d: aw %b/%b w %b/%b b %b ar %b/%b r %b quiet %b", cfg_cycle, axi_awvalid,
                     axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_arvalid, axi_arready, axi_rvalid, quiet);
        end
    end

    // No ready while the bench knows the block is in reset
    always @(negedge core_clk) begin
        if (armed && quiet && cfg_clk === 1'b0) begin
            if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0
                || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
                $display("ERROR AXI handshake signal high in reset at %0t, cfg cycle %0d (awready %b wready %b arready %b bvalid %b rvalid %b)",
                         $time, cfg_cycle, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
                errors++;
            end
        end
    end

    // Every response answers one accepted request; a reset forgets them
    int reads_open = 0;
    int writes_open = 0;
    always @(negedge core_clk) begin
        if (cfg_clk === 1'b0) begin
            if (quiet || !armed) begin
                reads_open = 0;
                writes_open = 0;
            end else begin
                if (axi_rvalid === 1'b1 && axi_rready) begin
                    if (reads_open == 0) begin
                        $display("ERROR AXI read response without an open read at %0t, cfg cycle %0d", $time,
                                 cfg_cycle);
                        errors++;
                    end else begin
                        reads_open--;
                    end
                end
                if (axi_bvalid === 1'b1 && axi_bready) begin
                    if (writes_open == 0) begin
                        $display("ERROR AXI write response without an open write at %0t, cfg cycle %0d", $time,
                                 cfg_cycle);
                        errors++;
                    end else begin
                        writes_open--;
                    end
                end
                if (axi_arvalid && axi_arready === 1'b1) begin
                    reads_open++;
                end
                if (axi_awvalid && axi_awready === 1'b1) begin
                    writes_open++;
                end
            end
        end
    end

    task automatic write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
        bit address_done;
        bit data_done;
        drive_point();
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        address_done = 0;
        data_done = 0;
        while (!(address_done && data_done)) begin
            sample_point();
            if (axi_awvalid && axi_awready === 1'b1) begin
                address_done = 1;
            end
            if (axi_wvalid && axi_wready === 1'b1) begin
                data_done = 1;
            end
            drive_point();
            if (address_done) begin
                axi_awvalid = 1'b0;
            end
            if (data_done) begin
                axi_wvalid = 1'b0;
            end
        end
        do begin
            sample_point();
        end while (axi_bvalid !== 1'b1);
        response = axi_bresp;
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
        data = '0;
        response = 2'b11;
        drive_point();
        axi_arvalid = 1'b1;
        axi_araddr = address;
        do begin
            sample_point();
        end while (axi_arready !== 1'b1 && !abort);
        drive_point();
        axi_arvalid = 1'b0;
        while (axi_rvalid !== 1'b1 && !abort) begin
            sample_point();
            if (axi_rvalid === 1'b1) begin
                break;
            end
            drive_point();
        end
        if (!abort) begin
            data = axi_rdata;
            response = axi_rresp;
        end
    endtask

    // Read with its latency in cfg_clk edges from the AR handshake to axi_rvalid
    task automatic read_timed(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                              output int latency);
        int samples;
        drive_point();
        axi_arvalid = 1'b1;
        axi_araddr = address;
        do begin
            sample_point();
        end while (axi_arready !== 1'b1);
        drive_point();
        axi_arvalid = 1'b0;
        samples = 0;
        forever begin
            sample_point();
            samples++;
            if (axi_rvalid === 1'b1 || samples > 64) begin
                break;
            end
        end
        latency = samples - 1;
        data = axi_rdata;
        response = axi_rresp;
    endtask

    // A write and a read offered in the same cycle
    task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                  input logic [15:0] read_address, output logic [31:0] read_data,
                                  output int write_first);
        bit address_done;
        bit data_done;
        bit read_done;
        bit response_seen;
        bit data_seen;
        longint write_cycle;
        longint read_cycle;
        drive_point();
        axi_awvalid = 1'b1;
        axi_awaddr = write_address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_arvalid = 1'b1;
        axi_araddr = read_address;
        address_done = 0;
        data_done = 0;
        read_done = 0;
        response_seen = 0;
        data_seen = 0;
        write_cycle = 0;
        read_cycle = 0;
        while (!(response_seen && data_seen)) begin
            sample_point();
            if (axi_awvalid && axi_awready === 1'b1) begin
                address_done = 1;
            end
            if (axi_wvalid && axi_wready === 1'b1) begin
                data_done = 1;
            end
            if (axi_arvalid && axi_arready === 1'b1) begin
                read_done = 1;
            end
            if (!response_seen && axi_bvalid === 1'b1) begin
                response_seen = 1;
                write_cycle = cfg_cycle;
            end
            if (!data_seen && axi_rvalid === 1'b1) begin
                data_seen = 1;
                read_cycle = cfg_cycle;
                read_data = axi_rdata;
            end
            drive_point();
            if (address_done) begin
                axi_awvalid = 1'b0;
            end
            if (data_done) begin
                axi_wvalid = 1'b0;
            end
            if (read_done) begin
                axi_arvalid = 1'b0;
            end
        end
        write_first = (write_cycle <= read_cycle) ? 1 : 0;
    endtask

    // Read offered before a reset ends and held until it is taken
    task automatic read_held(input logic [15:0] address, output logic [31:0] data, output longint accepted_cycle);
        axi_arvalid = 1'b1;
        axi_araddr = address;
        do begin
            sample_point();
        end while (axi_arready !== 1'b1);
        accepted_cycle = cfg_cycle;
        drive_point();
        axi_arvalid = 1'b0;
        while (axi_rvalid !== 1'b1) begin
            sample_point();
            if (axi_rvalid === 1'b1) begin
                break;
            end
            drive_point();
        end
        data = axi_rdata;
    endtask

    initial begin
        errors = 0;
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b1;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b1;
    end

endmodule
