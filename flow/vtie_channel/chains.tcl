# Channel partition scan chains

# Each chain takes half of one lane domain and a quarter of the core domain, joined by a lock-up latch
set scan_chains {
    {scan_in[0] scan_out[0] lane0_clk core_clk}
    {scan_in[1] scan_out[1] lane0_clk core_clk}
    {scan_in[2] scan_out[2] lane1_clk core_clk}
    {scan_in[3] scan_out[3] lane1_clk core_clk}
}
set place_density 0.70
