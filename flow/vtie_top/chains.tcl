# Top level scan chains

# Each chain passes one lane chain and one core chain of a partition, then a share of the top's flops of one
# clock: seven chains end in core_clk flops and one in cfg_clk flops
set scan_chains {
    {scan_in[0] scan_out[0] u_channel0:0 u_channel0:2 core_clk}
    {scan_in[1] scan_out[1] u_channel0:1 u_channel0:3 core_clk}
    {scan_in[2] scan_out[2] u_channel1:0 u_channel1:2 core_clk}
    {scan_in[3] scan_out[3] u_channel1:1 u_channel1:3 core_clk}
    {scan_in[4] scan_out[4] u_channel2:0 u_channel2:2 core_clk}
    {scan_in[5] scan_out[5] u_channel2:1 u_channel2:3 core_clk}
    {scan_in[6] scan_out[6] u_channel3:0 u_channel3:2 core_clk}
    {scan_in[7] scan_out[7] u_channel3:1 u_channel3:3 cfg_clk}
}
set place_density 0.60
