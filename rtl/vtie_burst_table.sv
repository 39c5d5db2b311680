// Burst summary tables

module vtie_burst_table (
    input  logic         clk,
    input  logic         rst_n,

    // summary writes, cycle 5
    input  logic         summary_valid,
    input  logic [127:0] summary_data,

    // command and status
    input  logic         cmd_swap,
    output logic         tbl_fill_index,
    output logic [8:0]   tbl_fill_count,
    output logic [8:0]   tbl_read_count,

    // software reads of the read table
    input  logic         tbl_read_request,
    input  logic [9:0]   tbl_read_address,
    output logic [31:0]  tbl_read_data,
    output logic         tbl_read_done,

    // events
    output logic         ev_summary_drop,
    output logic         ev_table_full
);

    logic         fill_full;
    logic         write_accept;
    logic         read_pending;
    logic         read_table;
    logic [7:0]   read_entry;
    logic [1:0]   read_word;
    logic         data_pending;
    logic         data_table;
    logic [1:0]   data_word;
    logic [1:0]   table_enable;
    logic [1:0]   table_write;
    logic [7:0]   table_address [2];
    logic [127:0] table_data [2];
    logic [127:0] entry_data;

    // Write the fill table from entry 0 up, dropping summaries once it holds 256
    assign fill_full = tbl_fill_count[8];
    assign write_accept = summary_valid & ~fill_full;

    // Register read requests. The table is chosen as it stands after this
    // cycle's swap, so a read never meets a write in the same macro.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            data_pending <= 1'b0;
        end else begin
            read_pending <= tbl_read_request;
            data_pending <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        read_table <= cmd_swap ? tbl_fill_index : ~tbl_fill_index;
        read_entry <= tbl_read_address[9:2];
        read_word <= tbl_read_address[1:0];
        data_table <= read_table;
        data_word <= read_word;
    end

    // Drive each macro from the write path or the read path
    for (genvar index = 0; index < 2; index++) begin : g_table
        logic filling;

        assign filling = tbl_fill_index == 1'(index);
        assign table_enable[index] = filling ? write_accept : read_pending & read_table == 1'(index);
        assign table_write[index] = filling & write_accept;
        assign table_address[index] = filling ? tbl_fill_count[7:0] : read_entry;

        vtie_sram_1p_256x128 u_table (
            .clk         (clk),
            .enable      (table_enable[index]),
            .write_enable(table_write[index]),
            .address     (table_address[index]),
            .write_data  (summary_data),
            .read_data   (table_data[index])
        );
    end

    // Select the word of the entry read in the previous cycle
    assign entry_data = table_data[data_table];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tbl_read_done <= 1'b0;
        end else begin
            tbl_read_done <= data_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (data_pending) begin
            tbl_read_data <= entry_data[32*data_word +: 32];
        end
    end

    // Count entries and swap on command
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tbl_fill_index <= 1'b0;
            tbl_fill_count <= 9'd0;
            tbl_read_count <= 9'd0;
        end else if (cmd_swap) begin
            tbl_fill_index <= ~tbl_fill_index;
            tbl_fill_count <= 9'd0;
            tbl_read_count <= tbl_fill_count + {8'd0, write_accept};
        end else begin
            tbl_fill_count <= tbl_fill_count + {8'd0, write_accept};
        end
    end

    // Flag a drop, and the write of entry 255
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_summary_drop <= 1'b0;
            ev_table_full <= 1'b0;
        end else begin
            ev_summary_drop <= summary_valid & fill_full;
            ev_table_full <= write_accept & tbl_fill_count[7:0] == 8'hFF;
        end
    end

endmodule
