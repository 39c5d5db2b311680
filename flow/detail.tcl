# Detailed routing and fill

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/5_grt.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Route globally again for the guides, and report before detailed routing
route_globally $build/logs/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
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
