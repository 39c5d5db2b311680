# Hold ECO on the routed database by threshold-voltage swaps

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/$::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Time on the extracted layout, with the kit's rules and via resistances, as the final stage does. The extractor
# drops the router's patches, so this session writes no database: it writes the swaps that the final stage
# makes.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/hold_swap.spef
read_spef $build/hold_swap.spef
report_worst_slack -min -digits 1
report_tns -min -digits 1

# The last functional hold misses after routing, a few ps each, are mended without moving a cell or a wire:
# a logic cell on the missing path, nearest its endpoint first, takes its twin of the next higher threshold
# voltage (SLVT to LVT, LVT to RVT), which has the same footprint and pins and is a few ps slower. A swap stays
# only if the endpoint gains and every setup path through the cell keeps 10 ps of slack. The launching scan
# flop is tried last, since a path from a flop straight into an SRAM pin has no other cell (top-signoff-4).
# Clock gates and latches are left alone, and so is the clock tree, which no data path point belongs to.
proc slower_twin {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Make the setup swaps that flow/setup_swap.tcl listed at the slow corner alone, where hold through the cell keeps
# 3 ps at both corners
set swaps {}
set handle [open $build/setup_swaps.txt]
set listed [lsearch -all -inline -not -exact [split [string trim [read $handle]] "\n"] ""]
close $handle
foreach line $listed {
    if {$line eq ""} {
        continue
    }
    lassign $line name twin
    set cell [sta::find_instance $name]
    if {$cell eq "NULL"} {
        error "hold_swap: no instance $name from the setup list"
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {[string match SDF* $master]} {
        # A faster scan flop also holds its data input differently
        lappend pins [get_pins $name/D]
    }
    set hold 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF"} {
            set hold [expr {min($hold, $slack)}]
        }
    }
    if {$hold < 3.0} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts "hold_swap: $name left as $master for setup, hold [format %.1f $hold] ps"
        continue
    }
    lappend swaps $name $twin
}
puts "hold_swap: [expr {[llength $swaps] / 2}] of [llength $listed] setup swaps made"

# Make the clock leaf swaps that flow/setup_swap.tcl listed where hold at the leaf's registers, at their D pins
# (which a later leaf tightens) and at their QN pins (which an earlier one tightens), keeps 3 ps at both corners,
# or loses nothing where it had less
# The net on a cell's output, or nothing where the output is open (the timer then names the net NULL)
proc output_net {cell} {
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    return [expr {$net eq "NULL" ? "" : $net}]
}
proc leaf_registers {buffer {depth 0}} {
    set registers {}
    foreach pin [get_pins -of_objects [output_net $buffer] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property $cell ref_name]]} {
            # A buffer below the leaf, or a dummy load of the tree builder (a buffer or an inverter), which drives
            # nothing
            if {$depth == 0 && [llength [output_net $cell]]} {
                lappend registers {*}[leaf_registers $cell 1]
            }
        } else {
            lappend registers [get_full_name $cell]
        }
    }
    return $registers
}
proc leaf_hold {buffer} {
    set worst 1e9
    foreach register [leaf_registers [sta::find_instance $buffer]] {
        foreach name {D QN} {
            set slack [get_property [get_pins $register/$name] slack_min]
            if {$slack ne "" && $slack ne "INF"} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}
set handle [open $build/clock_swaps.txt]
set listed [lsearch -all -inline -not -exact [split [string trim [read $handle]] "\n"] ""]
close $handle
set made 0
foreach line $listed {
    lassign $line name twin
    set cell [sta::find_instance $name]
    if {$cell eq "NULL"} {
        error "hold_swap: no instance $name from the clock leaf list"
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set before [leaf_hold $name]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set after [leaf_hold $name]
    if {$after < min(3.0, $before)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts [format "hold_swap: leaf %s left as %s, hold %.1f ps" $name $master $after]
        continue
    }
    lappend swaps $name $twin
    incr made
}
puts "hold_swap: $made of [llength $listed] clock leaf swaps made"
report_worst_slack -min -digits 1

# Setup slack through a cell after a slower twin is put in: at its outputs, and for a scan flop at its data input
# as well, whose setup time grows with the threshold voltage (a flop made RVT for hold downstream took 5 ps from
# its own input path in top-route-10)
proc setup_through {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {[string match SDF* [get_property $cell ref_name]]} {
        lappend pins [get_pins [get_full_name $cell]/D]
    }
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} {
        break
    }
    # Read every path before the first swap, since a swap rebuilds the timing graph under the paths found
    set misses {}
    foreach end $ends {
        lappend misses [get_property $end endpoint] [lmap point [lreverse [get_property $end points]] {get_property $point pin}]
    }
    set changed 0
    foreach {endpoint pins} $misses {
        foreach pin $pins {
            # Ports have no cell
            if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set master [get_property $cell ref_name]
            if {[regexp {^(DFF|DHL|DLL|ICG|TIE)} $master]} {
                break
            }
            set twin [slower_twin $master]
            set launching [string match SDF* $master]
            if {$twin eq ""} {
                if {$launching} {
                    break
                }
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            set before [get_property $endpoint slack_min]
            $inst swapMaster [[ord::get_db] findMaster $twin]
            if {[get_property $endpoint slack_min] <= $before || [setup_through $cell] < 10.0} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                if {$launching} {
                    break
                }
                continue
            }
            lappend swaps [$inst getName] $twin
            incr changed
            break
        }
    }
    puts "hold_swap: round $round, [llength $ends] hold misses, $changed swaps"
    if {!$changed} {
        break
    }
}
# Make the shift-mode hold swaps that flow/shift_swap.tcl listed where every functional setup path through the
# cell keeps 10 ps of slack and no functional hold endpoint loses
set handle [open $build/shift_swaps.txt]
set candidates [split [string trim [read $handle]] "\n"]
close $handle
foreach line $candidates {
    if {$line eq ""} {
        continue
    }
    lassign $line name twin endpoint
    set cell [sta::find_instance $name]
    if {$cell eq "NULL"} {
        error "hold_swap: no instance $name from the shift-mode list"
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $swaps [$inst getName]] >= 0} {
        continue
    }
    set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set setup [setup_through $cell]
    if {$setup < 10.0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($before, 0.0)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts "hold_swap: $name left as $master for shift-mode hold at $endpoint, functional setup [format %.1f $setup] ps"
        continue
    }
    puts "hold_swap: $name becomes $twin for shift-mode hold at $endpoint"
    lappend swaps [$inst getName] $twin
}

# Give each logic cell whose output slews over 300 ps its twin of the next lower threshold voltage, which is
# stronger, unless a hold path through it would then miss. Sign-off's limit is 320 ps at the slow corner.
proc faster_twin {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew <= 300.0} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set twin [faster_twin $master]
    if {$twin eq "" || [regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} $master]} {
        puts "hold_swap: [get_full_name $pin] slews [format %.1f $slew] ps, left as $master"
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    if {[get_property $pin slack_min] < 0.0} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts "hold_swap: [get_full_name $pin] slews [format %.1f $slew] ps, left as $master for hold"
        continue
    }
    puts "hold_swap: [get_full_name $pin] slews [format %.1f $slew] ps, $master becomes $twin"
    lappend swaps [$inst getName] $twin
}

report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

set handle [open $build/hold_swaps.txt w]
foreach {inst twin} $swaps {
    puts $handle [list $inst $twin]
}
close $handle
puts "hold_swap: [expr {[llength $swaps] / 2}] cells swapped"
