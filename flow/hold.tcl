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
# the pin, so that repair pads that input alone. Repair had put a 125 ps hold buffer for the classifier's copy of
# last_time into previous_time on the net that also feeds the gap compare, which then missed setup by 59 ps
# (top-route-6). A flow that also kept repair off every shared net of a failing path froze 1,545 nets and left
# hold at -52.9 ps after the tree (second build of the revised top), so repair is otherwise free.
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
        # Output ports end paths too and are no pins
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [get_property $pin direction] ne "input" || [get_name $pin] ne "D"} {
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

    # Pad hold from input ports with plain buffers at the register input, while setup allows. An input's hold
    # window is counted from the mean clock arrival, so a register clocked after the mean needs delay at the
    # fast corner, and a hold buffer (HB4xp67) of 53 ps there took 148 ps at the slow corner: res_ready then
    # missed setup at res_valid by 34 ps (top-route-6). A BUFx2 slows by about the ratio of the clock tree.
    set port_ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 14.999 -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [$path_end pin]
        if {[llength [get_ports -quiet $start]] && [get_property $end direction] eq "input"} {
            lappend port_ends [get_full_name $end]
        }
    }
    # Size each pad from the slacks read once: about 10 ps a buffer at the fast corner and 20 ps at the slow
    set padded 0
    foreach name $port_ends {
        set pin [sta::find_pin $name]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        set count [expr {min(8, int(ceil((15.0 - $hold) / 10.0)), int(floor(($setup - 30.0) / 20.0)))}]
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        for {set added 0} {$added < $count} {incr added} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name port_hold_$padded \
                -net_name port_hold_net_$padded -location [lmap value $location {ord::dbu_to_microns $value}]
            incr padded
        }
        puts [format "hold: %s from a port, hold %.1f ps, setup %.1f ps, %d buffers" $name $hold $setup \
            [expr {max($count, 0)}]]
    }
    if {$routed} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    puts "hold: [llength $port_ends] inputs from ports padded with $padded buffers"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15
set_dont_use $hold_cells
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
