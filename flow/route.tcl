# Global and detailed routing

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Keep signals to the level's own layers: the partition ends on M5, and the top leaves M8 and M9 to power
set top_layer [dict get {vtie_channel M5 vtie_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Route globally and report congestion
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/logs/congestion.rpt -verbose

# Repair slew, setup at the slow corner and hold at the fast corner on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair_timing.rpt
check_placement -verbose

# Report before detailed routing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Route in detail with a fixed seed so that runs repeat
detailed_route -output_drc $build/logs/route_drc.rpt \
    -or_seed 1 -verbose 1
check_antennas -report_file $build/logs/antennas.rpt
write_db $build/5_route_unfilled.odb

# Fill the rows and tie every new cell to the supplies
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
    DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $build/5_route.odb

# Report
report_design_area
