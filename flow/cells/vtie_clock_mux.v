// Scan clock mux, synthesis view

module vtie_clock_mux (
    input  clk_func,
    input  clk_scan,
    input  scan_mode,
    output clk_out
);

    wire scan_mode_n;

    // Build the mux from fixed cells so that constraints and the tree builder find it by name
    INVx2_ASAP7_75t_L u_select_inv (
        .A(scan_mode),
        .Y(scan_mode_n)
    );

    AO22x2_ASAP7_75t_L u_clock_mux (
        .A1(clk_func),
        .A2(scan_mode_n),
        .B1(clk_scan),
        .B2(scan_mode),
        .Y (clk_out)
    );

endmodule
