# Functional ECO of the routed partition

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Free the rows and lock every placed cell, so that only new cells move
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
    }
}
set top_layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_placement
global_route -start_incremental

# Edits that the generated script calls
set created {}
set dead_nets {}
set touched_nets {}
set cell_count 0
set net_count 0
set scan_anchor {u_deskew.state[0]_reg}

proc find_register {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no register $name in the database"
    }
    return $inst
}

proc new_net {} {
    set net [odb::dbNet_create $::block eco_net_[incr ::net_count]]
    lappend ::touched_nets [$net getName]
    return $net
}

proc new_cell {master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master eco_cell_[incr ::cell_count]]
    lappend ::created $inst
    return $inst
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    return [$bterm getNet]
}

proc register_net {name pin} {
    set iterm [[find_register $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

# Move a register input or a clock gate's enable onto its new logic, and keep the old net for the sweep
proc rewire {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::touched_nets [$net getName]
    if {$old ne "NULL"} {
        lappend ::dead_nets [$old getName]
    }
}

proc drive_register {name net} {
    rewire [[find_register $name] findITerm D] $net
}

proc drive_gate {name net} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
        error "eco: no clock gate $name"
    }
    rewire [$inst findITerm ENA] $net
}

# A new register is the scan twin of the synthesized flop, clocked and enabled like the anchor register, and
# stitched into the anchor's chain just ahead of it. The new registers come in pairs, so the chain's inversions
# after them are unchanged.
proc new_register {name type} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $type -> drive vt]} {
        error "eco: no scan twin for $type"
    }
    set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
    lappend ::created $inst
    set anchor [find_register $::scan_anchor]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$anchor findITerm $pin] getNet]
    }
    set output [new_net]
    [$inst findITerm QN] connect $output
    set chain [[$anchor findITerm SI] getNet]
    [$inst findITerm SI] connect $chain
    [$anchor findITerm SI] disconnect
    [$anchor findITerm SI] connect $output
    lappend ::touched_nets [$chain getName]
}

# Hold a register while the channel is disabled: D = enable ? old input : Q, from an AO22 and an inverter on QN
proc hold_register {name enable} {
    if {![info exists ::enable_net]} {
        set ::enable_net [port_net $enable]
        set inverter [new_cell INVx1_ASAP7_75t_R]
        connect_pin $inverter A $::enable_net
        set ::disable_net [new_net]
        connect_pin $inverter Y $::disable_net
    }
    set register [find_register $name]
    set data [$register findITerm D]
    set old [$data getNet]
    set inverter [new_cell INVx1_ASAP7_75t_R]
    connect_pin $inverter A [register_net $name QN]
    set kept [new_net]
    connect_pin $inverter Y $kept
    set select [new_cell AO22x1_ASAP7_75t_R]
    connect_pin $select A1 $old
    connect_pin $select A2 $::enable_net
    connect_pin $select B1 $kept
    connect_pin $select B2 $::disable_net
    set loaded [new_net]
    connect_pin $select Y $loaded
    $data disconnect
    $data connect $loaded
}

# Apply the patch
puts "eco: applying $::env(EDITS)"
source $::env(EDITS)
puts "eco: [llength $created] cells created"

# Sweep the logic that no longer drives anything, from the nets that the patch cut loose
set swept 0
set pending $dead_nets
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set drivers {}
    set loaded [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loaded
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loaded} {
        continue
    }
    foreach inst $drivers {
        if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]] || [lsearch -exact $created $inst] >= 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [[$iterm getNet] getName]
            }
        }
        set index [lsearch -exact $placed $inst]
        if {$index >= 0} {
            set placed [lreplace $placed $index $index]
        }
        odb::dbInst_destroy $inst
        incr swept
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: $swept cells swept"

# Place each new cell at the mean of the cells that it connects, then legalize the new cells alone
set anchor_location [[find_register $scan_anchor] getLocation]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $created {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        } elseif {$pass == 3} {
            $inst setLocation {*}$anchor_location
        } else {
            continue
        }
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

# Repair only the new logic: every net that the patch left alone is kept as it is, and so is every cell
# except the new ones and the cells on their nets
set new_nets {}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set new_nets $name $net
    }
}
set free_cells {}
foreach inst $created {
    dict set free_cells [$inst getName] 1
}
dict for {name net} $new_nets {
    foreach iterm [$net getITerms] {
        dict set free_cells [[$iterm getInst] getName] 1
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $free_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5 -max_passes 1000
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Route the new and rewired nets again, with their neighbours in the row, whose pins the new cells can cut off
set moved {}
set repaired_nets {}
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
        lappend moved $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend repaired_nets [[$iterm getNet] getName]
            }
        }
    }
}
set reach [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
set reroute {}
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
                dict set reroute [$net getName] $net
            }
        }
    }
}
foreach name [concat [dict keys $new_nets] $repaired_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
        dict set reroute $name $net
    }
}
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst $placed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $moved] cells placed, [dict size $reroute] nets routed again"
global_route -end_incremental

# Detach the clock tree's non-default rules while routing, and restore them after, as the shift-mode ECO does
set clock_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend clock_rules $net $rule
        $net setNonDefaultRule NULL
    }
}

# Route, taking up the nets of pins left without an access point (DRT-1231)
set log $::env(ECO_LOG)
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

# Mend antennas on the rerouted nets
if {[check_antennas -report_file $build/logs/eco_antenna.rpt]} {
    repair_antennas
    detailed_route -output_drc $build/logs/eco_drc_antenna.rpt -or_seed 1 -verbose 1
    check_antennas -report_file $build/logs/eco_antenna_2.rpt
}
foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
}

# Fill the rows again and tie every new cell to the supplies
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
    DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
puts "eco: [llength $created] cells created, $swept swept, [expr {[llength [$block getInsts]] - $start_cells}] net change in instances"
write_db $build/5_route.odb
