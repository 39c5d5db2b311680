# Setup ECO on the routed database by threshold-voltage swaps, at the slow corner alone

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/$::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# This session loads the slow corner alone: with the fast corner loaded too, the divided cfg_clk takes the fast
# corner's latency up to its divider, which puts false setup misses on paths into cfg_clk registers at the top.
# Time on the extracted layout, as the final stage does. The session writes no database: it lists the swaps,
# which the functional hold ECO (flow/hold_swap.tcl) makes where hold keeps its margin.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# The timer reads the extracted parasitics only from SPEF
write_spef $build/setup_swap.spef
read_spef $build/setup_swap.spef
report_worst_slack -max -digits 1
report_tns -digits 1

# The last setup misses after routing are mended without moving a cell or a wire: on each missing path, the
# logic cell with the largest delay that has a twin of the next lower threshold voltage (RVT to LVT, LVT to
# SLVT), with the same footprint and pins, takes it. A swap stays only if the endpoint gains. Flops, clock
# gates, latches and ties are left alone, since a faster scan flop shortens its chain hop in shift mode.
set margin 2.0
proc faster_twin {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Worst setup slack at an endpoint, which is a register pin or an output port
proc setup_slack {endpoint} {
    set ends [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1e9
    }
    return [get_property [lindex $ends 0] slack]
}

set swaps {}
set tried {}
for {set round 0} {$round < 30} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 400 -endpoint_path_count 1]
    if {![llength $ends]} {
        break
    }
    # Read every path before the first swap, since a swap rebuilds the timing graph under the paths found:
    # for each, its endpoint and its swappable cells, largest stage delay first
    set misses {}
    foreach end $ends {
        set candidates {}
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""
                    && $previous ne ""} {
                set master [get_property $cell ref_name]
                set twin [faster_twin $master]
                if {$twin ne "" && ![regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} $master]} {
                    lappend candidates [list [expr {$arrival - $previous}] [get_full_name $cell]]
                }
            }
            set previous $arrival
        }
        lappend misses [get_full_name [get_property $end endpoint]] [lsort -real -decreasing -index 0 $candidates]
    }
    set changed 0
    foreach {endpoint candidates} $misses {
        set pin [sta::find_pin $endpoint]
        if {$pin eq "NULL"} {
            set pin [get_ports $endpoint]
        }
        if {$pin eq ""} {
            error "setup_swap: no endpoint $endpoint"
        }
        foreach candidate $candidates {
            # A cell may have been swapped for another path in this round already: start from its master now
            lassign $candidate delay name
            set inst [sta::sta_to_db_inst [sta::find_instance $name]]
            set master [[$inst getMaster] getName]
            set twin [faster_twin $master]
            if {$twin eq "" || [dict exists $tried $name/$master]} {
                continue
            }
            dict set tried $name/$master 1
            set before [setup_slack $pin]
            if {$before >= $margin} {
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $twin]
            if {[setup_slack $pin] <= $before} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            lappend swaps $name $twin
            incr changed
            break
        }
    }
    puts "setup_swap: round $round, [llength $ends] endpoints under $margin ps, $changed swaps"
    if {!$changed} {
        break
    }
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

set handle [open $build/setup_swaps.txt w]
foreach {inst twin} $swaps {
    puts $handle [list $inst $twin]
}
close $handle
puts "setup_swap: [expr {[llength $swaps] / 2}] cells listed"
