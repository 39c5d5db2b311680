// Lane CRC check

module vtie_crc_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pair_edge,
    input  logic        pair_align,
    input  logic        pair_start,
    input  logic [31:0] pair_lane0,
    input  logic [31:0] pair_lane1,
    output logic [1:0]  crc_error
);

    // Step CRC-8 (polynomial 0x07) over one word, bit 31 first
    function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic [31:0] word);
        logic [7:0] value;
        logic       feedback;
        value = crc;
        for (int i = 31; i >= 0; i--) begin
            feedback = value[7] ^ word[i];
            value = {value[6:0], 1'b0} ^ {5'd0, feedback, feedback, feedback};
        end
        return value;
    endfunction

    // Build the step as one parity mask per CRC bit over {crc, word}, so that each
    // bit maps to a balanced XOR tree instead of a 32-deep chain.
    function automatic logic [319:0] crc_matrix();
        logic [319:0] matrix;
        logic [39:0]  basis;
        logic [7:0]   column;
        matrix = '0;
        for (int k = 0; k < 40; k++) begin
            basis = 40'd1 << k;
            column = crc_step(basis[39:32], basis[31:0]);
            for (int j = 0; j < 8; j++) begin
                matrix[j*40+k] = column[j];
            end
        end
        return matrix;
    endfunction

    localparam logic [319:0] CRC_MATRIX = crc_matrix();

    logic [7:0] crc0;
    logic [7:0] crc1;
    logic [7:0] crc0_next;
    logic [7:0] crc1_next;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            crc0_next[j] = ^(CRC_MATRIX[j*40 +: 40] & {crc0, pair_lane0});
            crc1_next[j] = ^(CRC_MATRIX[j*40 +: 40] & {crc1, pair_lane1});
        end
    end

    // Accumulate data words, restart on every ALIGN pair
    always_ff @(posedge clk) begin
        if (pair_start | pair_align) begin
            crc0 <= '0;
            crc1 <= '0;
        end else if (pair_edge) begin
            crc0 <= crc0_next;
            crc1 <= crc1_next;
        end
    end

    // Compare with the CRC field of a checked ALIGN pair
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            crc_error <= 2'b00;
        end else begin
            crc_error[0] <= pair_align & (pair_lane0[7:0] != crc0);
            crc_error[1] <= pair_align & (pair_lane1[7:0] != crc1);
        end
    end

endmodule
