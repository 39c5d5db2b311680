# Clock trees and post-tree setup repair

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/4_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Free the SRAM and partition clock pins at the top, and the lane muxes' shift inputs in the partition
source $::env(PROJECT_ROOT)/flow/$level/clocks.tcl
if {$level eq "vtie_top"} {
    release_sram_clocks
    release_block_clocks
} else {
    release_lane_scan_clocks
}

# Build every functional tree from LVT buffers, clustered at the sinks
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# Clock the SRAMs from the register tree and balance the forwarded clock at the top; in the partition, tap the
# lane muxes' shift inputs off the core clock
if {$level eq "vtie_top"} {
    attach_divider
    attach_sram_clocks
    buffer_lockup_clocks
    centre_leaf_buffers
    balance_gated_clocks
    balance_partition_clocks
    balance_cfg_clk_out
} else {
    attach_lane_scan_clocks
}

# Read the constraints again so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
estimate_parasitics -placement
if {$level eq "vtie_top"} {
    skew_critical_captures
    estimate_parasitics -placement
}

# Repair setup, then legalize. The stage runs this session with the slow corner alone: with both corners
# loaded, the divided cfg_clk takes the fast corner's latency up to its divider into slow-corner checks, which
# put about 110 ps of false setup misses on paths into cfg_clk registers at the top.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000
detailed_placement
check_placement -verbose
write_db $build/5_cts.odb

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area
