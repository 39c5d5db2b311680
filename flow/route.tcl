# Global routing and setup repair

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Route globally and report congestion
route_globally $build/logs/congestion.rpt

# Repair slew and setup on global-route parasitics. This session loads the slow corner alone, since with two
# corners the divided clock's latency mixes them and the repair chases cfg_clk misses that sign-off never sees.
# The functional constraints hold scan_en and scan_mode at 0, and scan_clk at the top, and repair skips
# constant nets: free them. Logic nets come out of detailed routing with more slew than global routing gives,
# so both levels keep a margin: the top 20%, after 26 of its nets came out up to 24% over the limit with 10%
# (top-signoff-4), and the partition 30%, since its placement buffers fan out up to 115 loads over 20 um or
# more, and the elastic buffers' read address nets came out at up to 346 ps with 10% (channel-signoff-11)
# and 325 ps at FF with 20% (channel-signoff-12), against 320 ps.
set held_ports [dict get {vtie_channel {scan_en scan_mode} vtie_top {scan_en scan_mode scan_clk}} $level]
proc repair_slew {report} {
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports $::held_ports]
    repair_design -slew_margin [dict get {vtie_channel 30 vtie_top 20} $::level] -cap_margin 10
    set_case_analysis 0 [get_ports $::held_ports]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
}
repair_slew $build/logs/congestion_repair_design.rpt

# Setup at the top keeps a margin: on the first routed top, paths that met on global-route parasitics lost up
# to 60 ps on the extracted wires (top-route-3). The partition met with no margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [dict get {vtie_channel 0 vtie_top 20} $level] -repair_tns 100 -max_passes 10000
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair_timing.rpt

# Setup repair moves and removes buffers on long nets after the slew repair above: repair slew again
repair_slew $build/logs/congestion_repair_design_2.rpt
check_placement -verbose
write_db $build/5_grt.odb

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
