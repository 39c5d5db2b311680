# Shift-mode hold and slew ECO on the routed database

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift.sdc
set_propagated_clock [all_clocks]

# Hold the clock gates' test enables at 0. OpenSTA passes no clock edge through a clock gate whose test enable
# is held at 1, which would leave every gated register untimed here, where sign-off times them.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Time on the extracted layout at the slow and fast corners
read_spef $build/eco.spef
report_worst_slack -min -digits 1
report_tns -min -digits 1
set block [ord::get_db_block]

# Give each logic cell whose output slews over 300 ps at the slow corner its twin of the next lower threshold
# voltage, which has the same footprint and pins, so that no wire moves. Sign-off's limit is 320 ps.
proc faster_twin {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

set swapped 0
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[get_property $pin slew_max] <= 300.0} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TIE|fake|vtie)} $master]} {
        puts "eco: [get_full_name $pin] slews [format %.1f [get_property $pin slew_max]] ps, left to its own cell"
        continue
    }
    set twin [faster_twin $master]
    if {$twin eq ""} {
        puts "eco: [get_full_name $pin] slews [format %.1f [get_property $pin slew_max]] ps, with no faster twin"
        continue
    }
    puts "eco: [get_full_name $pin] slews [format %.1f [get_property $pin slew_max]] ps, $master becomes $twin"
    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
}
puts "eco: $swapped cells swapped for slew"

# Lock every placed cell, so that only the new delay cells move when they are legalized
set top_layer [dict get {vtie_channel M5 vtie_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
    }
}

# Set the placer up before the first insertion: with incremental global routing open, insert_buffer
# legalizes each new buffer, which crashes in a placer that has not run in this session
detailed_placement
global_route -start_incremental

# Put a delay cell in front of each scan load that misses shift-mode hold, at the pin itself, until every one
# has 1.5 ps to spare. The loads are SI pins, lock-up latches and the partitions' scan inputs, whose nets carry
# nothing in functional mode, so no functional path is slowed. A margin of 5 ps took 393 cells.
set hold_margin 1.5
set added 0
for {set round 0} {$round < 4} {incr round} {
    set misses [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
    set inserted 0
    foreach path_end $misses {
        set pin [$path_end pin]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set name [get_name $pin]
        set scan_load [expr {($name eq "SI" && [string match SDF* $master]) || ($name eq "D" && [string match DLL* $master])
            || ([string match scan_in* $name] && $master eq "vtie_channel")}]
        if {!$scan_load} {
            puts "eco: [get_full_name $pin] misses hold by [format %.1f [expr {-[$path_end slack]}]] ps, not a scan load"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name scan_eco_$added \
            -net_name scan_eco_net_$added -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr added
        incr inserted
    }
    puts "eco: round $round, [llength $misses] endpoints under $hold_margin ps, $inserted delay cells"
    if {!$inserted} {
        break
    }
}
detailed_placement

# Route again the nets of the new cells and of the cells that abut them in their row, whose pins the new cells
# can cut off from their access points (DRT-1231). Clock nets keep their wires.
set rows {}
set moved {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
        lappend moved $inst
    }
}
set reach [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
set touched {}
foreach inst $moved {
    set box [$inst getBBox]
    foreach neighbour [dict get $rows [$box yMin]] {
        lassign $neighbour low high other
        if {$high < [$box xMin] - $reach || $low > [$box xMax] + $reach || [[$other getMaster] isBlock]} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $moved] cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# Detach the clock tree's non-default rules while routing, and restore them after. The router reads the kept
# clock wires back without the taper at their pins and holds their pin vias to the rule's double spacing, which
# flagged 392 of them against the rails and pins on the unchanged routed top. New wires get only the default
# spacing from the clock wires.
set clock_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend clock_rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "eco: [expr {[llength $clock_rules] / 2}] nets route without their non-default rule"

# Route, and where the router stops at a pin without an access point (DRT-1231, on nets next to the new cells),
# take that pin's net up as well and route again
set log $build/logs/eco.log
for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/logs/eco_drc.rpt -or_seed 1 -verbose 1} message]} {
        break
    }
    if {![string match *DRT-1231* $message] || $attempt == 4} {
        error $message
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
        }
        set net [[$inst findITerm [file tail $pin]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: routing [$net getName] again for $pin"
        }
    }
}
foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
}

# Fill the rows again and tie every new cell to the supplies
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
    DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $build/5_eco.odb
