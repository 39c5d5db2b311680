# Top level scan chains

# Seven chains of core_clk flops and one of cfg_clk flops, so that no chain crosses clocks
set scan_chains {
    {scan_in[0] scan_out[0] core_clk}
    {scan_in[1] scan_out[1] core_clk}
    {scan_in[2] scan_out[2] core_clk}
    {scan_in[3] scan_out[3] core_clk}
    {scan_in[4] scan_out[4] core_clk}
    {scan_in[5] scan_out[5] core_clk}
    {scan_in[6] scan_out[6] core_clk}
    {scan_in[7] scan_out[7] cfg_clk}
}
set place_density 0.60
