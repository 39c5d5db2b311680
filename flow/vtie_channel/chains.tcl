# Channel partition scan chains

# One chain in each lane domain and two in the core domain, so that no chain crosses clocks
set scan_chains {
    {scan_in[0] scan_out[0] lane0_clk}
    {scan_in[1] scan_out[1] lane1_clk}
    {scan_in[2] scan_out[2] core_clk}
    {scan_in[3] scan_out[3] core_clk}
}
set place_density 0.70
