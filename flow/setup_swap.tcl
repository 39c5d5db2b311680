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

# The last setup misses after routing are mended without moving a cell or a wire, to this margin in ps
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

# First move whole clock leaves. The merge loop's registers sit on leaves that both launch and capture paths under
# the margin, and most of its cells are SLVT already (top-route-10: -16.9 ps on the extracted routed top, 143 leaves
# with a register under 5 ps). Where a leaf's registers capture a missing path but launch with slack to spare, or
# the reverse, its buffer takes the twin of the next higher or lower threshold voltage, which shifts the arrival at
# its registers by a few ps with the same footprint, pins and wires. A swap stays only if the worst setup slack
# over the leaf's registers, at their D and QN pins, gains 0.5 ps, and only where:
# - every register of the leaf stays within the clock's arrivals before any swap, so that insertion and skew
#   do not grow;
# - the clock slew at the leaf's registers stays at most 45 ps at this corner (sign-off's limit is 60 ps at TT);
# - in shift mode, the scan inputs that the move makes tighter held by 8 ps before it (flow/shift_swap.tcl):
#   a later leaf tightens its own registers' scan inputs, an earlier one the scan inputs that they feed.
# The functional hold ECO (flow/hold_swap.tcl) makes each swap only where functional hold keeps 3 ps at both corners.
proc slower_twin {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}
set shift_hold {}
set handle [open $build/shift_si_hold.txt]
foreach line [split [string trim [read $handle]] \n] {
    dict set shift_hold {*}$line
}
close $handle

# A clock's earliest and latest register before any leaf swap
set bounds {}
foreach clock [all_clocks] {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {get_property $pin arrival_max_rise}]
    if {[llength $arrivals]} {
        dict set bounds [get_name $clock] [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}

# The scan flops that a clock buffer drives, directly or through one more buffer (the clock delay of the tree
# stage hangs some of a leaf's registers on a buffer of their own), or nothing if it drives anything else
proc driver_of {pin} {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1 || [catch {get_cells -of_objects $drivers} cell] || ![string match BUF* [get_property $cell ref_name]]} {
        return ""
    }
    return $cell
}
# The net on a cell's output, or nothing where the output is open (the timer then names the net NULL)
proc output_net {cell} {
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    return [expr {$net eq "NULL" ? "" : $net}]
}
proc leaf_registers {buffer {depth 0}} {
    set registers {}
    foreach pin [get_pins -of_objects [output_net $buffer] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_name $pin] eq "CLK" && [string match SDFH* $master]} {
            lappend registers [get_full_name $cell]
        } elseif {![llength [output_net $cell]]} {
            # A dummy load of the tree builder (a buffer or an inverter), which drives nothing
            continue
        } elseif {[string match BUF* $master] && $depth == 0} {
            set below [leaf_registers $cell 1]
            if {![llength $below]} {
                return {}
            }
            lappend registers {*}$below
        } else {
            return {}
        }
    }
    return $registers
}

# The buffers above a register that drive only scan flops: its leaf buffer, and the one above that
proc leaf_candidates {register} {
    set found {}
    set buffer [driver_of [get_pins $register/CLK]]
    for {set level 0} {$level < 2 && $buffer ne ""} {incr level} {
        set registers [leaf_registers $buffer]
        if {![llength $registers]} {
            break
        }
        lappend found [get_full_name $buffer] $registers
        set buffer [driver_of [get_pins -of_objects $buffer -filter "direction == input"]]
    }
    return $found
}

proc leaf_score {registers} {
    set worst 1e9
    foreach register $registers {
        foreach pin {D QN} {
            set slack [get_property [get_pins $register/$pin] slack_max]
            if {$slack ne "" && $slack ne "INF"} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

proc leaf_allowed {registers bounds} {
    foreach register $registers {
        set pin [get_pins $register/CLK]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        lassign [dict get $bounds $clock] earliest latest
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $earliest || $arrival > $latest || [get_property $pin slew_max] > 45.0} {
            return 0
        }
    }
    return 1
}

# Shift-mode hold before any swap at the scan inputs that a later (own) or an earlier (fed) leaf tightens
proc leaf_shift_hold {registers side} {
    set worst 1e9
    foreach register $registers {
        if {$side eq "own"} {
            set loads [list $register]
        } else {
            # Follow the output through buffers, inverters and delay cells, as chain hops and their hold
            # repair run, to the scan inputs that it feeds
            set loads {}
            set nets [list [get_nets -of_objects [get_pins $register/QN]]]
            for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    if {[llength [get_ports -quiet -of_objects $net]]} {
                        # A scan output port follows
                        set worst -1e9
                    }
                    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                        set cell [get_cells -of_objects $pin]
                        set master [get_property $cell ref_name]
                        if {[get_name $pin] eq "SI"} {
                            # A chain hop inside the leaf keeps its hold when the whole leaf moves
                            if {[lsearch -exact $registers [get_full_name $cell]] < 0 || [llength $registers] == 1} {
                                lappend loads [get_full_name $cell]
                            }
                        } elseif {[regexp {^(DLL|vtie_channel)} $master]} {
                            # A lock-up latch or a partition's scan input follows
                            set worst -1e9
                        } elseif {[regexp {^(BUF|INV|HB)} $master] && [llength [output_net $cell]]} {
                            lappend next [output_net $cell]
                        }
                    }
                }
                set nets $next
            }
        }
        foreach load $loads {
            if {[dict exists $::shift_hold $load]} {
                set worst [expr {min($worst, [dict get $::shift_hold $load])}]
            }
        }
    }
    return $worst
}

set clock_swaps {}
set tried_leaves {}
for {set round 0} {$round < 10} {incr round} {
    set leaves {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 400 -endpoint_path_count 1] {
        foreach pin [list [get_property $end endpoint] [get_property $end startpoint]] {
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq "" || ![string match SDFH* [get_property $cell ref_name]]} {
                continue
            }
            foreach {buffer registers} [leaf_candidates [get_full_name $cell]] {
                if {![dict exists $tried_leaves $buffer]} {
                    dict set leaves $buffer $registers
                }
            }
        }
    }
    set changed 0
    dict for {buffer registers} $leaves {
        dict set tried_leaves $buffer 1
        set inst [sta::sta_to_db_inst [sta::find_instance $buffer]]
        set master [[$inst getMaster] getName]
        set before [leaf_score $registers]
        set best $master
        set best_score [expr {$before + 0.5}]
        foreach {twin side} [list [slower_twin $master] own [faster_twin $master] fed] {
            if {$twin eq ""} {
                continue
            }
            set shift [leaf_shift_hold $registers $side]
            if {$shift < 8.0} {
                puts [format "setup_swap: leaf %s stays %s for shift-mode hold of %.1f ps, worst slack %.1f ps" $buffer \
                    $master $shift $before]
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster $twin]
            set score [leaf_score $registers]
            set allowed [leaf_allowed $registers $bounds]
            puts [format "setup_swap: leaf %s as %s, worst slack %.1f to %.1f ps%s" $buffer $twin $before $score \
                [expr {$allowed ? "" : ", out of the clock's arrivals or over the slew"}]]
            if {$score >= $best_score && $allowed} {
                set best $twin
                set best_score $score
            }
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        if {$best ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $best]
            lappend clock_swaps $buffer $best
            puts [format "setup_swap: leaf %s becomes %s, worst slack over its %d registers %.1f to %.1f ps" $buffer \
                $best [llength $registers] $before [leaf_score $registers]]
            incr changed
        }
    }
    puts "setup_swap: leaf round $round, [dict size $leaves] leaves tried, $changed swaps"
    if {!$changed} {
        break
    }
}
set handle [open $build/clock_swaps.txt w]
foreach {inst twin} $clock_swaps {
    puts $handle [list $inst $twin]
}
close $handle
puts "setup_swap: [expr {[llength $clock_swaps] / 2}] clock leaves listed"

# Then, on each path still under the margin, the logic cell with the largest delay that has a twin of the next
# lower threshold voltage (RVT to LVT, LVT to SLVT), with the same footprint and pins, takes it. A swap stays only
# if the endpoint gains. A launching scan flop, and last the capturing one, whose setup time shrinks, take their
# faster twin only where the scan inputs that they feed held by 12 ps in shift mode before any swap, which leaves
# room for their leaf to have been made earlier as well, since a faster scan flop shortens its chain hop, and a
# capturing flop only where its own scan input held by 8 ps; the hold ECO keeps 3 ps of functional hold at a
# flop's output and data input. Other flops, clock gates, latches and ties are left alone.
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
                set logic [expr {![regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} $master]}]
                set scan_flop [expr {[string match SDFH* $master]
                    && [leaf_shift_hold [list [get_full_name $cell]] fed] >= 12.0}]
                if {$twin ne "" && ($logic || $scan_flop)} {
                    lappend candidates [list [expr {$arrival - $previous}] [get_full_name $cell]]
                }
            }
            set previous $arrival
        }
        # The capturing scan flop last: its faster twin needs less setup time at D, and launches earlier too
        set endpoint [get_property $end endpoint]
        if {[get_name $endpoint] eq "D" && ![catch {get_cells -of_objects $endpoint} cell] && $cell ne ""} {
            set master [get_property $cell ref_name]
            set name [get_full_name $cell]
            if {[string match SDFH* $master] && [faster_twin $master] ne ""
                    && [leaf_shift_hold [list $name] own] >= 8.0 && [leaf_shift_hold [list $name] fed] >= 12.0} {
                lappend candidates [list 0.0 $name]
            }
        }
        lappend misses [get_full_name $endpoint] [lsort -real -decreasing -index 0 $candidates]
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
            if {$twin eq "" || [dict exists $tried $name/$master/$endpoint]} {
                continue
            }
            dict set tried $name/$master/$endpoint 1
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
