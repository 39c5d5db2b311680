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

# Feed each lane mux's shift input from the core clock port through a repeater beside the port and delay buffers
# at the mux. In shift mode the lane registers then see the shift clock at the mean arrival of the core
# registers: the lane tree behind the mux is the same in both modes, so the shift input must reach the mux as
# much later than the lane clock as the core registers are later than the lane registers.
proc attach_lane_scan_clocks {} {
    global lane_muxes
    set block [ord::get_db_block]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set port [$block findBTerm core_clk]
    lassign [$port getFirstPinLocation] -> port_x port_y
    estimate_parasitics -placement
    set core [register_mean core_clk]
    foreach {mux clock} $lane_muxes {
        set scan_pin [[$block findInst $mux] findITerm B1]
        $scan_pin connect [$port getNet]
        estimate_parasitics -placement
        set sta_pin [get_pins $mux/B1]
        set lane_tree [expr {[register_mean $clock] - [get_property [get_pins $mux/A1] arrival_max_rise]}]
        set goal [expr {$core - $lane_tree}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sta_pin \
            -location [list [expr {$port_x / $micron}] [expr {$port_y / $micron - 3.0}]] \
            -buffer_name ${clock}_scan_tap -net_name ${clock}_scan_tap_net
        set mux_x [ord::dbu_to_microns [[[$block findInst $mux] getBBox] xMin]]
        set mux_y [ord::dbu_to_microns [[[$block findInst $mux] getBBox] yMin]]
        for {set added 0} {$added < 40} {incr added} {
            estimate_parasitics -placement
            set arrival [get_property $sta_pin arrival_max_rise]
            if {$arrival > $goal - 5.0} {
                break
            }
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sta_pin -location [list $mux_x $mux_y] \
                -buffer_name ${clock}_scan_delay_$added -net_name ${clock}_scan_delay_net_$added
        }
        puts [format "cts: $mux shift input at %.1f ps after %d delay buffers, goal %.1f ps (core registers at %.1f ps, lane tree %.1f ps)" \
            $arrival $added $goal $core $lane_tree]
    }
}
