# ECO repair and routing steps

# Repair only the new logic: every cell outside the new ones and the cells on their nets is kept as it is, and so
# is every net that no new cell touches. Timing uses the parasitics loaded, or placement estimates where none are.
proc repair_new_logic {new_cells new_net_names} {
    set block [ord::get_db_block]
    set free_cells {}
    set free_nets {}
    foreach name $new_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        dict set free_cells $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
                dict set free_nets [$net getName] 1
            }
        }
    }
    foreach name $new_net_names {
        if {[$block findNet $name] ne "NULL"} {
            dict set free_nets $name 1
        }
    }
    dict for {name flag} $free_nets {
        foreach iterm [[$block findNet $name] getITerms] {
            dict set free_cells [[$iterm getInst] getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $free_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
            $net setDoNotTouch 1
        }
    }
    puts "eco: repair may change [dict size $free_cells] cells and [dict size $free_nets] nets"

    # Free the scan ports as the flow's slew repair does, then mend slew, setup and hold
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 30 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin 5 -max_passes 1000
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin 5
    set_dont_use $::hold_cells
    detailed_placement
    check_placement -verbose
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

# Route the changed nets again, with the nets of the cells beside every moved cell in its row, whose pins the
# moved cell can cut off from their access points (DRT-1231). Clock nets keep their wires.
proc route_changes {placed new_net_names log} {
    set block [ord::get_db_block]
    set build $::build
    set moved {}
    set changed $new_net_names
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
            lappend moved $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend changed [[$iterm getNet] getName]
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
                if {[$iterm getNet] ne "NULL"} {
                    lappend changed [[$iterm getNet] getName]
                }
            }
        }
    }
    foreach name $changed {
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
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        if {![catch {detailed_route -output_drc $build/logs/eco_patch_drc.rpt -or_seed 1 -verbose 1} message]} {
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
    if {[check_antennas -report_file $build/logs/eco_patch_antenna.rpt]} {
        repair_antennas
        detailed_route -output_drc $build/logs/eco_patch_drc_antenna.rpt -or_seed 1 -verbose 1
        check_antennas -report_file $build/logs/eco_patch_antenna_2.rpt
    }
    foreach {net rule} $clock_rules {
        $net setNonDefaultRule $rule
    }

    # Fill the rows again and tie every new cell to the supplies
    filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
    global_connect
    check_placement -verbose
}

# Free the rows, lock every placed cell so that only new cells move, and open incremental global routing
proc open_patch {} {
    set block [ord::get_db_block]
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
            $inst setPlacementStatus LOCKED
        }
    }
    set_routing_layers -signal M2-M5 -clock M4-M5
    detailed_placement
    global_route -start_incremental
    return $placed
}

# List the cells that the ECO added, for the repair after extraction
proc save_patch {start_names path} {
    set handle [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_names $name] && ![regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
            puts $handle $name
        }
    }
    close $handle
}
