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
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair_timing.rpt
check_placement -verbose
write_db $build/5_grt.odb

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
