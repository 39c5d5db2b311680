// Lane elastic buffer

module vtie_elastic_buffer #(
    parameter int DEPTH = 32
) (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_enable,
    input  logic [32:0] write_data,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        read_pop,
    output logic        head_valid,
    output logic [32:0] head_data
);

    function automatic int address_width(input int entries);
        int width;
        width = 1;
        while ((1 << width) < entries) begin
            width = width + 1;
        end
        return width;
    endfunction

    localparam int ADDRESS_WIDTH = address_width(DEPTH);

    // Pointers count through the middle 2*DEPTH codes of the 7-bit reflected Gray
    // sequence, which is cyclic for any depth because the code is symmetric about 64.
    localparam logic [6:0] FIRST_INDEX = 7'(64 - DEPTH);
    localparam logic [6:0] LAST_INDEX = 7'(64 + DEPTH - 1);
    localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = ADDRESS_WIDTH'(DEPTH - 1);
    localparam logic [7:0] LEAD_FULL = 8'(DEPTH);
    localparam logic [7:0] LEAD_FULL_WRAPPED = 8'(256 - DEPTH);

    function automatic logic [6:0] binary_to_gray(input logic [6:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [6:0] gray_to_binary(input logic [6:0] value);
        logic [6:0] result;
        result[6] = value[6];
        for (int i = 5; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    logic [32:0] storage [DEPTH];

    // Write side
    logic [6:0]               write_index;
    logic [6:0]               write_index_next;
    logic [ADDRESS_WIDTH-1:0] write_address;
    logic [6:0]               write_gray;
    logic [6:0]               read_gray_synced;
    logic [7:0]               write_lead;
    logic                     full;
    logic                     write_accept;

    // Compare against the read pointer as seen in the write domain
    assign write_lead = {1'b0, write_index} - {1'b0, gray_to_binary(read_gray_synced)};
    assign full = (write_lead == LEAD_FULL) | (write_lead == LEAD_FULL_WRAPPED);
    assign write_accept = write_enable & ~full;
    assign write_index_next = (write_index == LAST_INDEX) ? FIRST_INDEX : write_index + 7'd1;

    always_ff @(posedge write_clk) begin
        if (!write_rst_n) begin
            write_index <= FIRST_INDEX;
            write_address <= '0;
            write_gray <= binary_to_gray(FIRST_INDEX);
        end else if (write_accept) begin
            write_index <= write_index_next;
            write_address <= (write_address == LAST_ADDRESS) ? '0 : write_address + 1'b1;
            write_gray <= binary_to_gray(write_index_next);
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_accept) begin
            storage[write_address] <= write_data;
        end
    end

    // Synchronize the write pointer into the read domain
    logic [6:0] write_gray_synced;

    for (genvar i = 0; i < 7; i++) begin : gen_write_pointer_sync
        vtie_sync u_write_pointer_sync (
            .clk(read_clk),
            .d  (write_gray[i]),
            .q  (write_gray_synced[i])
        );
    end

    // Read side
    logic [6:0]               read_index;
    logic [6:0]               read_index_next;
    logic [ADDRESS_WIDTH-1:0] read_address;
    logic [6:0]               read_gray;
    logic                     stored;
    logic                     head_load;

    assign stored = read_gray != write_gray_synced;
    assign head_load = stored & (read_pop | ~head_valid);
    assign read_index_next = (read_index == LAST_INDEX) ? FIRST_INDEX : read_index + 7'd1;

    always_ff @(posedge read_clk) begin
        if (!read_rst_n) begin
            read_index <= FIRST_INDEX;
            read_address <= '0;
            read_gray <= binary_to_gray(FIRST_INDEX);
            head_valid <= 1'b0;
        end else begin
            if (head_load) begin
                read_index <= read_index_next;
                read_address <= (read_address == LAST_ADDRESS) ? '0 : read_address + 1'b1;
                read_gray <= binary_to_gray(read_index_next);
            end
            head_valid <= head_load | (head_valid & ~read_pop);
        end
    end

    // Load the head word, written at least two read cycles before
    always_ff @(posedge read_clk) begin
        if (head_load) begin
            head_data <= storage[read_address];
        end
    end

    // Synchronize the read pointer into the write domain
    for (genvar i = 0; i < 7; i++) begin : gen_read_pointer_sync
        vtie_sync u_read_pointer_sync (
            .clk(write_clk),
            .d  (read_gray[i]),
            .q  (read_gray_synced[i])
        );
    end

endmodule
