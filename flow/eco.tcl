# Hold repair on the routed database

source $::env(PROJECT_ROOT)/flow/load.tcl
set mode $::env(ECO_MODE)
read_db $build/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Hold the clock gates' test enables at 0 in shift mode. OpenSTA passes no clock edge through a clock gate whose
# test enable is held at 1, which would leave every gated register untimed here, where sign-off times them.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
}
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Time on the extracted layout, at the fast corner alone in shift mode
read_spef $build/eco.spef
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Lock every placed cell, so that only the new buffers move when they are legalized
set top_layer [dict get {vtie_channel M5 vtie_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
    }
}

# Repair hold, then route the nets of the new buffers again
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 2 -max_buffer_percent 10
set_dont_use $hold_cells
detailed_placement
# Route again the nets of the new cells and of the cells that abut them in their row, whose pins the new cells
# can cut off from their access points (DRT-1231)
set rows {}
set added {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
        lappend added $inst
    }
}
set reach [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
set touched {}
foreach inst $added {
    set box [$inst getBBox]
    foreach neighbour [dict get $rows [$box yMin]] {
        lassign $neighbour low high other
        if {$high < [$box xMin] - $reach || $low > [$box xMax] + $reach || [[$other getMaster] isBlock]} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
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
puts "eco: $mode mode, [llength $added] cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# Route, and where the router stops at a pin without an access point (DRT-1231, on nets next to the new cells),
# take that pin's net up as well and route again
set log $build/logs/eco.log
for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/logs/eco_${mode}_drc.rpt -or_seed 1 -verbose 1} message]} {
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

# Fill the rows again and tie every new cell to the supplies
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
    DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $build/5_eco.odb
