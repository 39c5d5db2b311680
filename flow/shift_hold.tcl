# Hold repair in shift mode

source $::env(PROJECT_ROOT)/flow/load.tcl
# After the tree on placement parasitics, after global routing on its parasitics
set routed [expr {$::env(STAGE) eq "route"}]
set database [expr {$routed ? "5_grt.odb" : "5_cts.odb"}]
read_db $build/$database
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift.sdc
set_propagated_clock [all_clocks]

# Hold the clock gates' test enables at 0. OpenSTA passes no clock edge through a clock gate whose test enable
# is held at 1, which would leave every gated register untimed here, where sign-off times them.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Repair hold at the fast corner. In shift mode every flop takes scan_clk through its own domain's tree, so
# the crossings that functional mode leaves without hold, and the chains' SI pins, are timed here alone. Their
# functional paths are bounded by set_max_delay with hundreds of ps to spare, so the buffers cost no setup.
# Most hops between neighbouring flops have 3 to 5 ps of hold slack at the fast corner, so the margin is kept
# small: each further ps of it cost about 400 buffers in the partition.
if {$routed} {
    route_globally $build/logs/congestion_shift_hold.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 3 -max_buffer_percent 25
set_dont_use $hold_cells
if {$routed} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
} else {
    detailed_placement
}
check_placement -verbose
write_db $build/$database

# Report
if {$routed} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
