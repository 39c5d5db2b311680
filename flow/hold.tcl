# Hold repair in functional mode

source $::env(PROJECT_ROOT)/flow/load.tcl
# After the tree on placement parasitics, after global routing on its parasitics
set routed [expr {$::env(STAGE) eq "route"}]
set database [expr {$routed ? "5_grt.odb" : "5_cts.odb"}]
read_db $build/$database
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Repair hold at the fast corner while the slow corner guards setup
if {$routed} {
    route_globally $build/logs/congestion_func_hold.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15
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
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
