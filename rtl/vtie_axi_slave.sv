// AXI4-Lite slave

module vtie_axi_slave (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    // Accesses are whole words, so the byte offset of an address is ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    output logic        write_enable,
    output logic [15:2] write_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_strobe,
    input  logic        write_error,

    output logic        read_first,
    output logic [15:2] read_address,
    input  logic        read_ready,
    input  logic [31:0] read_data,
    input  logic        read_error
);

    localparam logic [1:0] RESPONSE_OKAY = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

    logic        awready_q;
    logic        wready_q;
    logic        arready_q;
    logic        bvalid_q;
    logic [1:0]  bresp_q;
    logic        rvalid_q;
    logic [1:0]  rresp_q;
    logic [31:0] rdata_q;

    logic        aw_full_q;
    logic        w_full_q;
    logic        ar_held_q;
    logic        read_active_q;
    logic        read_first_q;
    logic [15:2] awaddr_q;
    logic [31:0] wdata_q;
    logic [3:0]  wstrb_q;
    logic [15:2] araddr_q;

    logic        aw_take;
    logic        w_take;
    logic        ar_take;
    logic        write_go;
    logic        read_done;
    logic        aw_full_next;
    logic        w_full_next;
    logic        bvalid_next;
    logic        write_busy_next;
    logic        read_waiting;
    logic        read_start;
    logic        ar_held_next;
    logic        read_active_next;
    logic        rvalid_next;
    logic        idle_next;

    // Detect handshakes
    assign aw_take = axi_awvalid & awready_q;
    assign w_take = axi_wvalid & wready_q;
    assign ar_take = axi_arvalid & arready_q;

    // Execute a write once address and data are both held
    assign write_go = aw_full_q & w_full_q;
    assign read_done = read_active_q & read_ready;

    // Track the write channels
    assign aw_full_next = aw_take | (aw_full_q & ~write_go);
    assign w_full_next = w_take | (w_full_q & ~write_go);
    assign bvalid_next = write_go | (bvalid_q & ~axi_bready);
    assign write_busy_next = aw_full_next | w_full_next | bvalid_next;

    // Hold a read behind any write that is already under way
    assign read_waiting = ar_take | ar_held_q;
    assign read_start = read_waiting & ~write_busy_next;
    assign ar_held_next = read_waiting & write_busy_next;
    assign read_active_next = read_start | (read_active_q & ~read_ready);
    assign rvalid_next = read_done | (rvalid_q & ~axi_rready);

    // Offer new transfers only when no transaction is open
    assign idle_next = ~write_busy_next & ~read_active_next & ~rvalid_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            awready_q     <= 1'b0;
            wready_q      <= 1'b0;
            arready_q     <= 1'b0;
            aw_full_q     <= 1'b0;
            w_full_q      <= 1'b0;
            ar_held_q     <= 1'b0;
            read_active_q <= 1'b0;
            read_first_q  <= 1'b0;
            bvalid_q      <= 1'b0;
            rvalid_q      <= 1'b0;
        end else begin
            awready_q     <= idle_next | (w_full_next & ~aw_full_next);
            wready_q      <= idle_next | (aw_full_next & ~w_full_next);
            arready_q     <= idle_next;
            aw_full_q     <= aw_full_next;
            w_full_q      <= w_full_next;
            ar_held_q     <= ar_held_next;
            read_active_q <= read_active_next;
            read_first_q  <= read_start;
            bvalid_q      <= bvalid_next;
            rvalid_q      <= rvalid_next;
        end
    end

    // Capture address and data
    always_ff @(posedge clk) begin
        if (aw_take) begin
            awaddr_q <= axi_awaddr[15:2];
        end
        if (w_take) begin
            wdata_q <= axi_wdata;
            wstrb_q <= axi_wstrb;
        end
        if (ar_take) begin
            araddr_q <= axi_araddr[15:2];
        end
    end

    // Register the responses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bresp_q <= RESPONSE_OKAY;
            rresp_q <= RESPONSE_OKAY;
        end else begin
            if (write_go) begin
                bresp_q <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            end
            if (read_done) begin
                rresp_q <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            end
        end
    end

    // The reset is part of the load condition, because synthesis gates the clock of no
    // register whose reset takes priority over its enable
    always_ff @(posedge clk) begin
        if (!rst_n || read_done) begin
            rdata_q <= rst_n ? read_data : 32'd0;
        end
    end

    assign axi_awready = awready_q;
    assign axi_wready = wready_q;
    assign axi_arready = arready_q;
    assign axi_bvalid = bvalid_q;
    assign axi_bresp = bresp_q;
    assign axi_rvalid = rvalid_q;
    assign axi_rresp = rresp_q;
    assign axi_rdata = rdata_q;

    assign write_enable = write_go;
    assign write_address = awaddr_q;
    assign write_data = wdata_q;
    assign write_strobe = wstrb_q;

    assign read_first = read_first_q;
    assign read_address = araddr_q;

endmodule
