# Partition shift clock taps

set lane_muxes {u_lane0_clock_mux.u_clock_mux lane0_clk u_lane1_clock_mux.u_clock_mux lane1_clk}

# Take the lane muxes' shift inputs off the core clock net, so that the tree builder does not count them as
# sinks of the core tree
proc release_lane_scan_clocks {} {
    global lane_muxes
    set block [ord::get_db_block]
    foreach {mux clock} $lane_muxes {
        [[$block findInst $mux] findITerm B1] disconnect
    }
}

# Mean arrival of one clock at the registers, in ps at the slow corner
proc register_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        if {[get_name [get_property $pin clocks]] eq $clock} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {!$count} {
        error "cts: no register on $clock"
    }
    return [expr {$total / $count}]
}

# Feed each lane mux's shift input from the core clock port through a repeater beside the port. In shift mode
# the lane registers then see the shift clock through the lane tree, which is the same in both modes and, with
# about 1,600 registers a lane, longer than the core tree. So the core tree is delayed at its root until the core
# registers' mean meets the later of the lane registers' shift means, and a lane that still leads gets delay
# buffers at its mux. The top balances the partition pin against this later core mean.
proc attach_lane_scan_clocks {} {
    global lane_muxes
    set block [ord::get_db_block]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set port [$block findBTerm core_clk]
    set port_net [$port getNet]
    lassign [$port getFirstPinLocation] -> port_x port_y
    set location [list [expr {$port_x / $micron}] [expr {$port_y / $micron - 3.0}]]

    # Core tree loads on the port net, before the taps join it
    set roots [lmap iterm [$port_net getITerms] {
        expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
    }]

    # Tap the port for each lane mux and measure the lane registers' shift arrival
    set shift {}
    foreach {mux clock} $lane_muxes {
        [[$block findInst $mux] findITerm B1] connect $port_net
        estimate_parasitics -placement
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $mux/B1] -location $location \
            -buffer_name ${clock}_scan_tap -net_name ${clock}_scan_tap_net
    }
    estimate_parasitics -placement
    foreach {mux clock} $lane_muxes {
        set lane_tree [expr {[register_mean $clock] - [get_property [get_pins $mux/A1] arrival_max_rise]}]
        dict set shift $clock [expr {[get_property [get_pins $mux/B1] arrival_max_rise] + $lane_tree}]
        puts [format "cts: $clock registers at %.1f ps in shift mode (lane tree %.1f ps)" [dict get $shift $clock] $lane_tree]
    }
    set goal [tcl::mathfunc::max {*}[dict values $shift]]

    # Delay the core tree at its root while the core registers lead the later lane
    for {set added 0} {$added < 40} {incr added} {
        set core [register_mean core_clk]
        if {$core > $goal - 5.0} {
            break
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $roots -location $location \
            -buffer_name core_clk_root_delay_$added -net_name core_clk_root_delay_net_$added
        # Insert the next one ahead of this one: the resizer appends a number to the name it is given
        set driver [[[[sta::sta_to_db_pin [lindex $roots 0]] getNet] getFirstOutput] getInst]
        set roots [get_pins [$driver getName]/A]
        estimate_parasitics -placement
    }
    puts [format "cts: core registers at %.1f ps after %d root delay buffers, later lane at %.1f ps in shift mode" \
        $core $added $goal]

    # Delay a lane that still leads at its mux, by whole buffers of about 25 ps each: stop once the lead left is
    # below half a buffer. A threshold of 5 ps put a lane that led by 5.5 ps 24.5 ps behind the core registers.
    foreach {mux clock} $lane_muxes {
        set sta_pin [get_pins $mux/B1]
        set lead [expr {$core - [dict get $shift $clock]}]
        set start [get_property $sta_pin arrival_max_rise]
        set mux_box [[$block findInst $mux] getBBox]
        set mux_location [list [ord::dbu_to_microns [$mux_box xMin]] [ord::dbu_to_microns [$mux_box yMin]]]
        for {set added 0} {$added < 40} {incr added} {
            set arrival [get_property $sta_pin arrival_max_rise]
            if {$arrival - $start > $lead - 12.5} {
                break
            }
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sta_pin \
                -location $mux_location \
                -buffer_name ${clock}_scan_delay_$added -net_name ${clock}_scan_delay_net_$added
            estimate_parasitics -placement
        }
        puts [format "cts: $clock registers at %.1f ps in shift mode after %d delay buffers at the mux" \
            [expr {[dict get $shift $clock] + $arrival - $start}] $added]
    }
}
