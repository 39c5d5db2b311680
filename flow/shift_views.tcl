# Shift-mode timing views of the partition

source $::env(PROJECT_ROOT)/flow/load.tcl

# Early views come from the tree with estimated wires, hand-off views from the routed and extracted layout
if {$::env(STAGE) eq "handoff"} {
    read_db $build/6_final.odb
    set out $build/handoff
} else {
    read_db $build/5_cts.odb
    set out $build/views
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift_views.sdc
set_propagated_clock [all_clocks]

# Hold the clock gates' test enables at 0. OpenSTA passes no clock edge through a clock gate whose test enable
# is held at 1, which would leave every gated register out of the view.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
source $::env(PROJECT_ROOT)/flow/settings.tcl
if {$::env(STAGE) eq "handoff"} {
    read_spef $build/6_final.spef
} else {
    estimate_parasitics -placement
}

# One corner in this session
set corner $::env(VIEW_CORNER)
write_timing_model -scene $corner -library_name ${level}_${corner}_shift $out/${level}_${corner}_shift.lib
