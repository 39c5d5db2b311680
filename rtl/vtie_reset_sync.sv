// Reset synchronizer

module vtie_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst_n_sync
);

    // Synchronize both edges, because the kit's scan flops have no asynchronous reset
    vtie_sync #(
        .STAGES(STAGES)
    ) u_sync (
        .clk(clk),
        .d  (rst_n_async),
        .q  (rst_n_sync)
    );

endmodule
