# Detailed routing and fill

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/5_grt.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Route in detail on the guides that the repairs left, and stop if a net has none
set top_layer [dict get {vtie_channel M5 vtie_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set unguided {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
        && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "detail: [llength $unguided] nets have no guides, such as [lrange $unguided 0 4]"
}

# Report before detailed routing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fix the router's seed so that runs repeat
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
