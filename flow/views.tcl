# Abstract and timing views of the partition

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
read_sdc $::env(PROJECT_ROOT)/constraints/$level.views.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl
if {$::env(STAGE) eq "handoff"} {
    read_spef $build/6_final.spef
} else {
    estimate_parasitics -placement
}

# One corner in this session
set corner $::env(VIEW_CORNER)
file mkdir $out
write_timing_model -scene $corner -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Record the mean clock arrival at the registers, against which the top balances the partition's clock pins
set handle [open $out/${level}_latency_$corner.tcl w]
foreach clock {core_clk lane0_clk lane1_clk} {
    puts $handle "set channel_latency($clock) [format %.1f [mean_clock_arrival $clock]]"
}
close $handle
