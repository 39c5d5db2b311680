# Hold repair in shift mode

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Repair hold at the fast corner. In shift mode every flop takes scan_clk through its own domain's tree, so
# the crossings that functional mode leaves without hold, and the chains' SI pins, are timed here alone. Their
# functional paths are bounded by set_max_delay with hundreds of ps to spare, so the buffers cost no setup.
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
write_db $build/5_cts.odb

# Report
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
