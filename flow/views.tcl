# Abstract and timing views of the partition

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.views.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl
estimate_parasitics -placement

# One corner in this session
set corner $::env(VIEW_CORNER)
file mkdir $build/views
write_timing_model -scene $corner -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
