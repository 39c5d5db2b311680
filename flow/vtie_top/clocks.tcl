# Top level clock sinks outside the tree builder

# Take the SRAM clock pins off their nets, so that the tree builder puts them on no separate macro tree
proc release_sram_clocks {} {
    global sram_clock_pins
    set block [ord::get_db_block]
    set sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {![string match fake* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
                lappend sram_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
}

# Give each SRAM a clock buffer of its own beside its clock pins, fed from the net that feeds the leaf buffer of
# the nearest ungated core_clk register, so that the SRAM is clocked with the registers around it: its buffer
# stands beside that leaf buffer. Leaves of the ungated tree carry the root net's name. An SRAM clock pin loads
# 25 fF; hung on a register leaf, the queue SRAMs' pair of pins put 28 register clock pins over the 60 ps
# clock slew limit at TT on the placement estimate (top-cts-3).
proc attach_sram_clocks {} {
    global sram_clock_pins
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![string match *core_clk_muxed* [$net getName]]} {
            continue
        }
        if {[string match BUF* [[[$output getInst] getMaster] getName]]} {
            lappend leaves [[sta::sta_to_db_pin $pin] getInst] $net
        }
    }
    set memories {}
    foreach iterm $sram_clock_pins {
        dict lappend memories [[$iterm getInst] getName] $iterm
    }
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    dict for {name iterms} $memories {
        lassign [[lindex $iterms 0] getAvgXY] -> x y
        set best ""
        foreach {inst net} $leaves {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $net
            }
        }
        set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
        set buffer [odb::dbInst_create $block $master ${name}_clock]
        set net [odb::dbNet_create $block ${name}_clock_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "cts: $name clocked by its own buffer on [$parent getName], beside [$nearest getName]"
    }
}

# Delay the forwarded cfg_clk_out to the mean cfg_clk arrival at the registers, which the AXI4-Lite budgets count
# from. Both share the cfg clock mux, so the slow corner's difference holds at every corner to within a few ps.
proc balance_cfg_clk_out {} {
    set block [ord::get_db_block]
    set port [get_ports cfg_clk_out]
    set bterm [$block findBTerm cfg_clk_out]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$bterm getFirstPinLocation] -> port_x port_y
    set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
    set registers [lsearch -all -inline -exact -index 1 [lmap pin $registers {list $pin [get_name [get_property $pin clocks]]}] cfg_clk]
    for {set added 0} {$added < 24} {incr added} {
        estimate_parasitics -placement
        set total 0.0
        foreach item $registers {
            set total [expr {$total + [get_property [lindex $item 0] arrival_max_rise]}]
        }
        set mean [expr {$total / [llength $registers]}]
        set driver [[[$bterm getNet] getFirstOutput] getInst]
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        puts [format "cts: cfg_clk_out at %.1f ps, register mean %.1f ps over %d registers" $arrival $mean [llength $registers]]
        if {$mean - $arrival < 8.0} {
            break
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port -location [list [expr {$port_x / $micron}] [expr {$port_y / $micron - 4.0}]] \
            -buffer_name cfg_clk_out_delay_$added -net_name cfg_clk_out_delay_net_$added
    }
}

# Take the partitions' clock pins and the cfg clock mux's shift input off the core clock net before the tree is
# built, so that the tree builder counts neither as a sink
proc release_block_clocks {} {
    global released_clocks
    set block [ord::get_db_block]
    set released_clocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "vtie_channel"} {
            continue
        }
        set pin [$inst findITerm core_clk]
        lappend released_clocks $pin
        $pin disconnect
    }
    [[$block findInst u_clock_reset.u_cfg_clock_mux.u_clock_mux] findITerm B1] disconnect
}

# Move the divider to the root of the core_clk tree, since every ps before it counts into the cfg_clk
# insertion. The divider stays a sink while the tree is built, so that the tree builder traces cfg_clk back to
# core_clk.
proc attach_divider {} {
    set block [ord::get_db_block]
    set root [[[$block findInst u_clock_reset.u_core_clock_mux.u_clock_mux] findITerm Y] getNet]
    set divider [[$block findInst u_clock_reset.cfg_divider_q_reg] findITerm CLK]
    $divider disconnect
    $divider connect $root
    puts "cts: divider on [$root getName]"

    # The phase register takes its next state from the divider's, which the root clocks about 440 ps ahead of
    # the registers at the slow corner: pad that input with hold buffers until it holds at this corner
    set phase [get_pins cfg_phase_reg/D]
    unset_dont_use $::hold_cells
    for {set added 0} {$added < 12} {incr added} {
        estimate_parasitics -placement
        if {[get_property $phase slack_min] > 20.0} {
            break
        }
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $phase \
            -buffer_name cfg_phase_hold_$added -net_name cfg_phase_hold_net_$added
    }
    set_dont_use $::hold_cells
    puts [format "cts: cfg_phase_reg/D holds by %.1f ps after %d hold buffers" [get_property $phase slack_min] $added]
}

# Mean arrival of a clock at the top's registers, in ps at the slow corner
proc top_core_mean {{clock core_clk}} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        if {[get_name [get_property $pin clocks]] eq $clock} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Bring the partitions' registers and the top's registers to one mean core_clk arrival, at or after the
# cfg_clk registers' mean. Each partition clock pin is fed from the root, the core clock mux, by its own chain of
# strong repeaters; the top's tree is then delayed at the root behind the divider, and a leading chain is
# lengthened, until the means meet. The partition's own mean comes from its views. Because the partitions hang on
# the mux output, they take scan_clk through the same chains in shift mode.
proc balance_partition_clocks {} {
    global released_clocks channel_latency
    source $::env(CHANNEL_VIEWS)/vtie_channel_latency_slow.tcl
    set block [ord::get_db_block]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set spacing [expr {60.0 * $micron}]
    set root [[$block findInst u_clock_reset.u_core_clock_mux.u_clock_mux] findITerm Y]
    lassign [$root getAvgXY] -> root_x root_y

    # Join the pins to the root, and estimate again, since the resizer refuses to buffer a net that was edited
    # in the database after its last estimate (EST-0104)
    foreach pin $released_clocks {
        $pin connect [$root getNet]
    }
    estimate_parasitics -placement

    # Lay a repeater chain from the root to each pin, the first repeater beside the root
    set pins {}
    set before [lmap iterm [[$root getNet] getITerms] {[$iterm getInst] getName}]
    foreach pin $released_clocks {
        set inst [$pin getInst]
        lassign [$pin getAvgXY] -> pin_x pin_y
        set sta_pin [get_pins [$inst getName]/core_clk]
        dict set pins [$inst getName] $sta_pin
        set length [expr {max(1, int(ceil((abs($pin_x - $root_x) + abs($pin_y - $root_y)) / $spacing)))}]
        for {set index 0} {$index < $length} {incr index} {
            set fraction [expr {double($index) / $length}]
            set x [expr {($root_x + $fraction * ($pin_x - $root_x)) / $micron}]
            set y [expr {($root_y + $fraction * ($pin_y - $root_y)) / $micron - ($index == 0 ? 2.0 : 0.0)}]
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $sta_pin -location [list $x $y] \
                -buffer_name [$inst getName]_core_clk_repeater_$index -net_name [$inst getName]_core_clk_repeater_net_$index
        }
        puts "cts: [$inst getName]/core_clk fed through $length repeaters"
    }
    # The first repeater of each chain is the root's new load
    set chains [lmap iterm [[$root getNet] getITerms] {
        expr {[[$iterm getInst] getName] in $before ? [continue] : [[$iterm getInst] getName]}
    }]

    # Mean arrival at the partitions' registers
    estimate_parasitics -placement
    set total 0.0
    dict for {inst sta_pin} $pins {
        set total [expr {$total + [get_property $sta_pin arrival_max_rise]}]
    }
    set partitions [expr {$total / [dict size $pins] + $channel_latency(core_clk)}]

    # Delay the top's tree behind the divider and the partition chains while it leads the partitions or the
    # cfg_clk registers, which the divider puts later than the core_clk registers; core_clk and cfg_clk are timed
    # together
    set divider [[$block findInst u_clock_reset.cfg_divider_q_reg] findITerm CLK]
    for {set added 0} {$added < 30} {incr added} {
        # Measure cfg_clk on every step: the first delay buffer unloads the root net, which clocks the
        # divider about 60 ps earlier
        set cfg [top_core_mean cfg_clk]
        set goal [expr {max($partitions, $cfg)}]
        set top [top_core_mean]
        puts [format "cts: core_clk registers at %.1f ps, partition registers at %.1f ps, cfg_clk registers at %.1f ps" \
            $top $partitions $cfg]
        if {$top > $goal - 8.0} {
            break
        }
        set loads {}
        foreach iterm [[$root getNet] getITerms] {
            if {[$iterm isInputSignal] && $iterm ne $divider && [[$iterm getInst] getName] ni $chains} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
            -location [list [expr {$root_x / $micron}] [expr {$root_y / $micron - 2.0}]] \
            -buffer_name core_clk_root_delay_$added -net_name core_clk_root_delay_net_$added
        estimate_parasitics -placement
    }

    # Lengthen the chain of a partition that still leads
    dict for {inst sta_pin} $pins {
        for {set added 0} {$added < 30} {incr added} {
            estimate_parasitics -placement
            set arrival [expr {[get_property $sta_pin arrival_max_rise] + $channel_latency(core_clk)}]
            if {$arrival > $top - 8.0} {
                break
            }
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sta_pin \
                -buffer_name ${inst}_core_clk_delay_$added -net_name ${inst}_core_clk_delay_net_$added
        }
        puts [format "cts: $inst registers at %.1f ps after %d delay buffers" $arrival $added]
    }
    attach_cfg_scan_clock $root
}

# Feed the cfg clock mux's shift input from the root through a tap beside the root and delay buffers at the mux.
# In shift mode the cfg_clk registers take the selected core clock in place of the divider's output, and the tree
# behind the mux is the same in both modes, so the shift input must reach the mux as much after the divider's
# output as the core_clk registers are later than the cfg_clk registers. All registers then shift at one mean.
proc attach_cfg_scan_clock {root} {
    set block [ord::get_db_block]
    set mux u_clock_reset.u_cfg_clock_mux.u_clock_mux
    set scan_pin [[$block findInst $mux] findITerm B1]
    lassign [$root getAvgXY] -> root_x root_y
    lassign [[$block findInst $mux] getLocation] mux_x mux_y
    set core [top_core_mean]
    set cfg [top_core_mean cfg_clk]
    set functional [get_property [get_pins $mux/A1] arrival_max_rise]
    set goal [expr {$functional + $core - $cfg}]
    $scan_pin connect [$root getNet]
    estimate_parasitics -placement
    set sta_pin [get_pins $mux/B1]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sta_pin \
        -location [list [ord::dbu_to_microns $root_x] [expr {[ord::dbu_to_microns $root_y] - 2.0}]] \
        -buffer_name cfg_clk_scan_tap -net_name cfg_clk_scan_tap_net
    for {set added 0} {$added < 40} {incr added} {
        estimate_parasitics -placement
        set arrival [get_property $sta_pin arrival_max_rise]
        if {$arrival > $goal - 5.0} {
            break
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sta_pin \
            -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] \
            -buffer_name cfg_clk_scan_delay_$added -net_name cfg_clk_scan_delay_net_$added
    }
    puts [format "cts: $mux shift input at %.1f ps after %d delay buffers, goal %.1f ps (divider output at %.1f ps, core_clk registers at %.1f ps, cfg_clk registers at %.1f ps)" \
        $arrival $added $goal $functional $core $cfg]
}

# Register clock pins behind a clock gate, through the gate's own tree
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend registers [get_pins [$inst getName]/CLK]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# Delay each clock gate whose registers lead the mean of its clock's ungated registers. The tree builder
# balances a gated branch only coarsely: on the first tree, gated groups sat from 11 ps early to 14 ps late.
proc balance_gated_clocks {} {
    set block [ord::get_db_block]
    set gates {}
    set gated {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set registers [gated_registers $inst]
            lappend gates $inst $registers
            foreach pin $registers {
                dict set gated [get_full_name $pin] 1
            }
        }
    }
    estimate_parasitics -placement
    set ungated {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        if {![dict exists $gated [get_full_name $pin]]} {
            dict lappend ungated [get_name [get_property $pin clocks]] $pin
        }
    }
    dict for {clock pins} $ungated {
        dict set goal $clock [mean_arrival $pins]
        puts [format "cts: ungated $clock registers at %.1f ps" [dict get $goal $clock]]
    }

    # Add about one BUFx4 for every 25 ps short, then measure again
    for {set pass 0} {$pass < 3} {incr pass} {
        set added 0
        foreach {gate registers} $gates {
            if {![llength $registers]} {
                continue
            }
            set clock [get_name [get_property [lindex $registers 0] clocks]]
            set short [expr {[dict get $goal $clock] - [mean_arrival $registers]}]
            set count [expr {int(round($short / 25.0))}]
            # A gate far from the buffer that drives it gets one buffer at the gate in the first pass
            # whatever its arrival: one 109 um away took 73.2 ps of clock slew at TT against 60 (top-cts-4)
            set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
            if {$pass == 0 && $count < 1 && $driver ne "NULL"} {
                lassign [$gate getLocation] x y
                lassign [[$driver getInst] getLocation] dx dy
                if {[ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] > 50.0} {
                    set count 1
                }
            }
            for {set index 0} {$index < $count} {incr index} {
                lassign [$gate getLocation] x y
                set name [$gate getName]_clock_delay_${pass}_$index
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
                incr added
            }
        }
        puts "cts: pass $pass, $added delay buffers at clock gates"
        if {!$added} {
            break
        }
        estimate_parasitics -placement
    }
    foreach {gate registers} $gates {
        if {[llength $registers]} {
            set clock [get_name [get_property [lindex $registers 0] clocks]]
            puts [format "cts: [$gate getName] %d registers at %.1f ps, $clock goal %.1f ps" [llength $registers] \
                [mean_arrival $registers] [dict get $goal $clock]]
        }
    }
}

# Give each lock-up latch behind a partition its own clock buffer beside it. These latches take the raw scan
# clock from its port, whose net crosses the die and is buffered only as data; on the first routed top their
# clock slew at TT reached 126.6 ps in shift mode (top-signoff-2).
proc buffer_lockup_clocks {} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        # Only the latches behind a partition's chain; the others hang on the tree of the flop before them
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "vtie_channel"} {
            continue
        }
        lassign [$inst getLocation] x y
        # The resizer refuses to buffer a net edited since the last estimate (EST-0104)
        estimate_parasitics -placement
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock_net
        incr added
    }
    puts "cts: $added lock-up latches buffered"
}

# Move the buffer of every leaf that lies far from its sinks to their centre. The tree builder ends the H-tree of
# a small gated net at up to 15 sinks a branch with no leaf buffer, and placed such branch buffers up to 41 um
# from their sinks. The router keeps leaf nets on M2 and M3, where three of them reached 97.4 ps of clock slew
# at TT against 60 ps (top-signoff-9); their parent nets are routed on M4 to M7.
proc centre_leaf_buffers {} {
    # Bring the registers left on branch nets onto leaves first, so that their leaves are centred with them
    hang_stray_registers

    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        set branch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] -> x y
                lappend xs $x
                lappend ys $y
                set branch [expr {$branch || [string match clkbuf_* [[$iterm getInst] getName]]}]
            }
        }
        if {$branch || [llength $xs] < 8} {
            continue
        }
        set buffer [$driver getInst]
        set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
        set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
        lassign [$buffer getLocation] buffer_x buffer_y
        set offset [ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]
        if {$offset <= 20.0} {
            continue
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "cts: [$buffer getName] moved %.1f um to the centre of its %d sinks" $offset [llength $xs]]
        incr moved
    }
    puts "cts: $moved leaf buffers moved"
}

# Move each register that the tree builder left on a branch net, far from that net's buffer, to the nearest leaf
# of the same tree. The router keeps a net that clocks a register off the clock layers, so such a branch runs on
# M2 and M3: u_queue0.in_marker_q sat 80 um from its level-5 buffer and saw 61.2 ps of clock slew at TT
# against 60 ps, and the leaf buffers on the same net up to 56.5 ps (top-route-9). On a leaf it is clocked
# with its neighbours.
proc hang_stray_registers {} {
    set block [ord::get_db_block]
    set leaves {}
    set branches {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        set tree [regsub {^clknet_(leaf_)?[0-9_]*} [$net getName] {}]
        if {[string match clknet_leaf_* [$net getName]]} {
            dict lappend leaves $tree $net
        } else {
            lappend branches $net
        }
    }
    set moved 0
    foreach net $branches {
        set tree [regsub {^clknet_[0-9_]*} [$net getName] {}]
        if {![dict exists $leaves $tree]} {
            continue
        }
        lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(SDFH|DLL)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] -> x y
            set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            if {$distance <= 30.0} {
                continue
            }
            set nearest ""
            set best 1e12
            foreach leaf [dict get $leaves $tree] {
                lassign [[$leaf getFirstOutput] getAvgXY] -> leaf_x leaf_y
                set span [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                if {$span < $best} {
                    set best $span
                    set nearest $leaf
                }
            }
            $iterm disconnect
            $iterm connect $nearest
            puts [format "cts: [[$iterm getInst] getName] moved from [$net getName] (%.1f um) to [$nearest getName] (%.1f um)" \
                $distance [ord::dbu_to_microns $best]]
            incr moved
        }
    }
    puts "cts: $moved registers moved from branch nets to leaves"
}

# Delay the clock of registers that miss setup while their outputs have time to spare, one buffer for each group
# of them on a leaf net. On the routed top the worst endpoints (the measure unit's first differences and the
# queues' head registers) missed by up to 14.1 ps, and the paths out of the same registers had 460 to 670 ps to
# spare (top-signoff-9). A BUFx4 moves a group by about 20 ps at SS. A register whose delayed clock would come
# after the latest register of its clock is left out, since the shift clock runs down the same leaves: without
# that, 92 delayed flops set the flat scan_clk skew to 108.0 ps against 100 ps (top-route-8).
proc skew_critical_captures {} {
    # Find the latest register of each clock before any delay
    set latest {}
    foreach clock [get_clocks {core_clk cfg_clk}] {
        set worst 0.0
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
        }
        dict set latest [get_name $clock] $worst
        puts [format "cts: latest %s register at %.1f ps" [get_name $clock] $worst]
    }

    # Leave out the registers on port paths, which sign-off holds near the mean arrival
    set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
        {^(scan_en|scan_mode|scan_clk)$}]
    set port_registers {}
    foreach pin [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
            dict set port_registers [get_full_name $cell] 1
        }
    }

    set groups {}
    set too_late 0
    foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
        set name [get_full_name $cell]
        if {[dict exists $port_registers $name]} {
            continue
        }
        set input_slack [get_property [get_pins $name/D] slack_max]
        if {$input_slack >= 10.0} {
            continue
        }
        set output_slack [get_property [get_pins $name/QN] slack_max]
        if {$output_slack - $input_slack < 80.0} {
            continue
        }
        set pin [get_pins $name/CLK]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {![dict exists $latest $clock] || [get_property $pin arrival_max_rise] + 25.0 > [dict get $latest $clock]} {
            incr too_late
            continue
        }
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set registers 0
    foreach {net pins} $groups {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> pin_x pin_y
            set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $pins]}]
            set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $pins]}]
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
            -buffer_name ${net}_skew -net_name ${net}_skew_net
        incr registers [llength $pins]
    }
    puts "cts: $registers registers on [dict size $groups] leaf nets delayed for setup, [dict size $port_registers] port registers\
        and $too_late late registers left out"
}
