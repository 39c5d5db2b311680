# Functional ECO of the routed partition

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_DIR)/eco_procs.tcl
set start_cells [llength [$block getInsts]]
set start_names {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}

# Free the rows and lock every placed cell, so that only new cells move
set placed [open_patch]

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

# Hold a register while the channel is disabled: D = enable ? old input : Q, from an AO22 and an inverter on QN.
# The enable is a port, or a port AND a condition net. The registers are collected first and given their
# enable in groups, see hold_registers below.
set held {}
proc hold_register {name port condition} {
    lappend ::held $name
    set ::hold_port $port
    set ::hold_condition $condition
}

# Fan the enable out in groups of about 13 registers in x order, behind one buffer on the port. Left to repair,
# the two nets of 100 loads each came out 66 ps short of setup after routing, since the port's input delay
# leaves about 180 ps. Each group has a buffer for the enable and an inverter for its complement, or with a
# condition an AND and a NAND of port and condition, so that the port passes the same number of gates.
proc hold_registers {} {
    if {![llength $::held]} {
        return
    }
    set root [new_cell BUFx4_ASAP7_75t_R]
    connect_pin $root A $::hold_port
    set root_net [new_net]
    connect_pin $root Y $root_net
    if {$::hold_condition ne ""} {
        set condition [new_cell BUFx4_ASAP7_75t_R]
        connect_pin $condition A $::hold_condition
        set condition_net [new_net]
        connect_pin $condition Y $condition_net
    }
    set ordered [lsort -integer -index 1 [lmap name $::held {list $name [lindex [[find_register $name] getLocation] 0]}]]
    set groups [expr {([llength $ordered] + 12) / 13}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        if {$::hold_condition eq ""} {
            set enable [new_cell BUFx4_ASAP7_75t_R]
            connect_pin $enable A $root_net
            set enable_net [new_net]
            connect_pin $enable Y $enable_net
            set disable [new_cell INVx3_ASAP7_75t_R]
            connect_pin $disable A $enable_net
        } else {
            set enable [new_cell AND2x4_ASAP7_75t_R]
            connect_pin $enable A $root_net
            connect_pin $enable B $condition_net
            set enable_net [new_net]
            connect_pin $enable Y $enable_net
            set disable [new_cell NAND2x2_ASAP7_75t_R]
            connect_pin $disable A $root_net
            connect_pin $disable B $condition_net
        }
        set disable_net [new_net]
        connect_pin $disable Y $disable_net
        foreach entry [lrange $ordered $first [expr {$first + $size - 1}]] {
            set name [lindex $entry 0]
            set register [find_register $name]
            set data [$register findITerm D]
            set old [$data getNet]
            set inverter [new_cell INVx1_ASAP7_75t_R]
            connect_pin $inverter A [register_net $name QN]
            set kept [new_net]
            connect_pin $inverter Y $kept
            set select [new_cell AO22x1_ASAP7_75t_R]
            connect_pin $select A1 $old
            connect_pin $select A2 $enable_net
            connect_pin $select B1 $kept
            connect_pin $select B2 $disable_net
            set loaded [new_net]
            connect_pin $select Y $loaded
            $data disconnect
            $data connect $loaded
        }
    }
    puts "eco: [llength $::held] registers held in $groups groups"
}

# Apply the patch
puts "eco: applying $::env(EDITS)"
source $::env(EDITS)
hold_registers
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

# Repair the new logic on placement parasitics, then route it
set new_cells [lmap inst $created {$inst getName}]
estimate_parasitics -placement
repair_new_logic $new_cells $touched_nets
route_changes $placed $touched_nets $build/logs/patch.log
save_patch $start_names $build/eco_cells.txt
puts "eco: [llength $created] cells created, $swept swept, [expr {[llength [$block getInsts]] - $start_cells}] net change in instances"
write_db $build/5_patch.odb
