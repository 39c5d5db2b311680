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

# After routing, time on the guides that the setup repair left, since detailed routing follows them. A fresh
# global route detours other nets than the repair saw (top-route-4: -11.1 ps on the repair's routes, -104.9
# ps on a fresh route of the same netlist). Nets that the repair changes get new guides incrementally.
if {$routed} {
    set top_layer [dict get {vtie_channel M5 vtie_top M7} $level]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    estimate_parasitics -global_routing
    global_route -start_incremental
} else {
    estimate_parasitics -placement
}

# Repair hold at the fast corner while the slow corner guards setup
report_worst_slack -min -digits 1
report_tns -min -digits 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15
set_dont_use $hold_cells
if {$routed} {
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
