# Scan replacement and chain stitching

# Replace every plain flop by the scan flop of the same drive and Vt, keeping its name
proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set replaced 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_enable
        [$scan findITerm SI] connect [dict get $nets QN]
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr replaced
    }

    # Bypass clock gates whose enable synthesis reduced to a constant high, since OpenSTA passes no edge through them
    set bypassed 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set enable [[$inst findITerm ENA] getNet]
        set tied 0
        foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set gated [[$inst findITerm GCLK] getNet]
        odb::dbInst_destroy $inst
        foreach iterm [$gated getITerms] {
            $iterm disconnect
            $iterm connect $clock
        }
        odb::dbNet_destroy $gated
        incr bypassed
    }
    puts "scan: $bypassed clock gates with a constant enable bypassed"

    # Let the test enable of every clock gate follow scan_en
    set gates 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set pin [$inst findITerm SE]
            $pin disconnect
            $pin connect $scan_enable
            incr gates
        }
    }
    puts "scan: $replaced flops replaced, $gates clock gates joined to scan_en"
    set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
    if {$left} {
        error "scan: $left flops have no scan twin"
    }
}

# Remove a net that drives nothing, with its drivers and their own unloaded inputs
proc scan_remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    # Edit through the timer, which keeps its own view of the netlist
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    foreach inst $drivers {
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? [[$pin getNet] getName] : [continue]}}]
        delete_instance [get_cells [$inst getName]]
        foreach input $inputs {
            scan_remove_unloaded [[ord::get_db_block] findNet $input]
        }
    }
}

# Domain of a scan flop: the clock port whose tree reaches its clock pin
proc scan_domain {inst} {
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return unclocked
    }
    return [get_property [lindex $clocks 0] full_name]
}

# Order flops of one chain along a serpentine through bands of rows
proc scan_order {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Stitch the scan flops into chains, one or more per clock domain, joined by lock-up latches
# chains: list of {scan_in_port scan_out_port domain...}, the domains in chain order
proc scan_stitch {chains band_height} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set by_domain {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend by_domain [scan_domain $inst] $inst
        }
    }
    dict for {domain insts} $by_domain {
        puts "scan: domain $domain holds [llength $insts] flops"
    }

    # Split a domain that feeds several chains into equal parts by x
    set shares {}
    foreach chain $chains {
        foreach domain [lrange $chain 2 end] {
            if {![string match *:* $domain]} {
                dict incr shares $domain
            }
        }
    }
    set pieces {}
    dict for {domain count} $shares {
        if {![dict exists $by_domain $domain]} {
            error "scan: no flop in domain $domain"
        }
        set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
            [dict get $by_domain $domain]]
        set size [expr {([llength $sorted] + $count - 1) / $count}]
        for {set index 0} {$index < $count} {incr index} {
            dict lappend pieces $domain [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        }
        dict unset by_domain $domain
    }
    if {[dict size $by_domain]} {
        error "scan: domains [dict keys $by_domain] are in no chain"
    }

    set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
    set number 0
    set latches 0
    foreach chain $chains {
        set scan_in [$block findBTerm [lindex $chain 0]]
        set scan_out [$block findBTerm [lindex $chain 1]]
        set source [$scan_in getNet]
        set previous_domain ""
        set length 0
        foreach domain [lrange $chain 2 end] {
            # Hold the last bit of the previous domain for half a cycle where domains meet
            if {$previous_domain ne ""} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_${number}_$latches]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect $latch_clock
                set source [odb::dbNet_create $block scan_lockup_${number}_${latches}_q]
                [$latch findITerm Q] connect $source
                $latch setLocation {*}$latch_place
                $latch setPlacementStatus PLACED
                incr latches
            }

            # Pass through one chain of a partition, named INSTANCE:CHAIN
            if {[regexp {^(.+):(\d+)$} $domain -> instance index]} {
                set partition [$block findInst $instance]
                set pin [$partition findITerm "scan_in\[$index\]"]
                set constant [$pin getNet]
                $pin disconnect
                scan_remove_unloaded $constant
                $pin connect $source
                set pin [$partition findITerm "scan_out\[$index\]"]
                set source [$pin getNet]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block ${instance}_scan_out_$index]
                    $pin connect $source
                }

                # A partition's flops are out of reach here, so its lock-up latch opens on the raw scan clock,
                # which leads every tree behind it
                set latch_clock [[$block findBTerm scan_clk] getNet]
                lassign [$pin getAvgXY] -> x y
                set latch_place [list $x $y]
                set previous_domain $domain
                puts "scan: chain [lindex $chain 0] passes $instance scan_in\[$index\]"
                continue
            }

            set part [lindex [dict get $pieces $domain] 0]
            dict set pieces $domain [lrange [dict get $pieces $domain] 1 end]
            foreach inst [scan_order $part [expr {$band_height * [[ord::get_db_tech] getDbUnitsPerMicron]}]] {
                set pin [$inst findITerm SI]
                $pin disconnect
                $pin connect $source
                set source [[$inst findITerm QN] getNet]
                set last $inst
                incr length
            }
            set latch_clock [[$last findITerm CLK] getNet]
            set latch_place [$last getLocation]
            set previous_domain $domain
        }

        # Drive the chain output from its last flop through a buffer, in place of the RTL's constant
        set port_net [$scan_out getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set constant [$iterm getInst]
                set inputs [lmap pin [$constant getITerms] {expr {[$pin isInputSignal] ? [[$pin getNet] getName] : [continue]}}]
                delete_instance [get_cells [$constant getName]]
                foreach input $inputs {
                    scan_remove_unloaded [$block findNet $input]
                }
            }
        }
        set out_net [[$last findITerm QN] getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block [lindex $chain 1]_chain]
            [$last findITerm QN] connect $out_net
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$number]
        [$buffer findITerm A] connect $out_net
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        puts "scan: chain [lindex $chain 0] -> [lindex $chain 1]: $length flops"
        incr number
    }
    puts "scan: $latches lock-up latches"
}
