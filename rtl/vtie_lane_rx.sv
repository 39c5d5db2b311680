// Lane receiver

module vtie_lane_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] lane_data,
    input  logic        lane_ctrl,
    output logic        word_valid,
    output logic [32:0] word
);

    // Register the lane word at the port
    always_ff @(posedge clk) begin
        word <= {lane_ctrl, lane_data};
    end

    // Skip the word sampled in the last reset cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= 1'b1;
        end
    end

endmodule
