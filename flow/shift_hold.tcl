# Hold repair in shift mode

source $::env(PROJECT_ROOT)/flow/load.tcl
# After the tree on placement parasitics, after global routing on its parasitics
set routed [expr {$::env(STAGE) eq "route"}]
set database [expr {$routed ? "5_grt.odb" : "5_cts.odb"}]
read_db $build/$database
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift.sdc
set_propagated_clock [all_clocks]

# Hold the clock gates' test enables at 0. OpenSTA passes no clock edge through a clock gate whose test enable
# is held at 1, which would leave every gated register untimed here, where sign-off times them.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# After routing, time on the guides that the setup repair left, as the functional hold repair does
if {$routed} {
    set top_layer [dict get {vtie_channel M5 vtie_top M7} $level]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    estimate_parasitics -global_routing
    global_route -start_incremental
} else {
    estimate_parasitics -placement
}

# Repair hold at the fast corner. In shift mode every flop takes scan_clk through its own domain's tree, so
# the crossings that functional mode leaves without hold, and the chains' SI pins, are timed here alone. Most
# hops between neighbouring flops have 3 to 5 ps of hold slack at the fast corner, so the margin is kept
# small: each further ps of it cost about 400 buffers in the partition.
report_worst_slack -min -digits 1
report_tns -min -digits 1
set hold_margin 3

# Give every failing SI pin that shares its net with functional loads a hold buffer of its own, placed at the
# pin. Repair puts its buffer at the first driver of a failing path, and this session sees no functional
# setup, so a chain's hold buffer there delayed every functional load of the shared net (108 ps on the top's
# worst setup path in top-signoff-4).
set failing [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.001}] -group_path_count 100000 \
    -endpoint_path_count 1]
set isolated 0
# Set the placer up before the first insertion: with incremental global routing open, insert_buffer
# legalizes each new buffer, which crashes in a placer that has not run in this session
detailed_placement
foreach path_end $failing {
    set pin [$path_end pin]
    if {[get_name $pin] ne "SI"} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
        continue
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name scan_hold_$isolated \
        -net_name scan_hold_net_$isolated -location [lmap value $location {ord::dbu_to_microns $value}]
    incr isolated
}
puts "shift hold: $isolated SI pins given a buffer of their own"

# Keep repair off every net of a failing path from the path's last branch back to its start
set shared {}
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.001}] -group_path_count 100000 \
    -endpoint_path_count 1] {
    set branched 0
    foreach pin [[$path_end path] pins] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_name $pin] in {CLK clk}} {
            break
        }
        if {$direction ne "output" || [catch {get_nets -of_objects $pin} net] || $net eq ""} {
            continue
        }
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
            set branched 1
        }
        if {$branched && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
            dict set shared [get_full_name $net] $net
        }
    }
}
puts "shift hold: [dict size $shared] shared nets kept from repair"
if {[dict size $shared]} {
    set_dont_touch [dict values $shared]
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
set_dont_use $hold_cells
if {[dict size $shared]} {
    unset_dont_touch [dict values $shared]
}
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
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
