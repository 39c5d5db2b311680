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

# At the top, give each failing register input that shares its net with other loads a hold buffer of its own at
# the pin, and keep repair off the shared nets of failing paths, as the shift-mode hold repair does for SI pins.
# Repair put a 125 ps hold buffer for the classifier's copy of last_time into previous_time on the net that also
# feeds the gap compare, which then missed setup by 59 ps (top-route-6).
set shared {}
if {$level eq "vtie_top"} {
    set failing [find_timing_paths -path_delay min -slack_max 14.999 -group_path_count 100000 -endpoint_path_count 1]
    set endpoints [lmap path_end $failing {get_full_name [$path_end pin]}]
    set isolated 0
    if {$routed} {
        # With incremental global routing open, insert_buffer legalizes each new buffer, which crashes in a
        # placer that has not run in this session
        detailed_placement
    }
    foreach name $endpoints {
        set pin [sta::find_pin $name]
        if {[get_property $pin direction] ne "input" || [get_name $pin] ne "D"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
            continue
        }
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name hold_isolation_$isolated \
            -net_name hold_isolation_net_$isolated -location [lmap value $location {ord::dbu_to_microns $value}]
        incr isolated
    }
    puts "hold: $isolated register inputs given a buffer of their own"
    foreach path_end [find_timing_paths -path_delay min -slack_max 14.999 -group_path_count 100000 -endpoint_path_count 1] {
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
    puts "hold: [dict size $shared] shared nets kept from repair"
}
if {[dict size $shared]} {
    set_dont_touch [dict values $shared]
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15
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
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
