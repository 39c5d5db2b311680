# Power by group

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set level [setting LEVEL vtie_top]
set corner [setting CORNER TT]
set build [setting BUILD build]
set activity [setting ACTIVITY $build/signoff/$level/activity/activity.tcl]
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach path [list $build/$level/6_final.def $build/$level/6_final.spef $activity] {
    if {![file exists $path]} {
        puts "power_report: missing $path"
        exit 1
    }
}

# Read the corner's cell views, the SRAMs' one typical view and the partition's view of the same corner
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
if {$level eq "vtie_top"} {
    read_liberty $build/vtie_channel/handoff/merged/vtie_channel_[dict get {TT typical SS slow} $corner].lib
}

# Read the routed level from its DEF, which is flat like the activity's names. Its database keeps the RTL
# modules, and under them 2,020 pins of the top took no activity.
set lef_dir [file dirname $lib_dir]/../lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram_256x128.lef
if {$level eq "vtie_top"} {
    read_lef $build/vtie_channel/handoff/merged/vtie_channel.lef
}
read_def $build/$level/6_final.def
read_spef $build/$level/6_final.spef
puts "power_report: $level at $corner from $build/$level/6_final.def"

# Drive and load the ports as the functional constraints do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Annotate every pin with the workload's toggle densities and duties. The constraints are read only once the
# power is summed, as sign-off reads none for power. The timer takes no activity on an output of a macro (an SRAM
# or a partition), and the pins fed from it, a few cells deep, keep none either: those are counted apart, and
# every other pin must take the workload's.
namespace eval ::so {}
source $activity
proc behind_macro {pin depth} {
    if {[get_property $pin direction] eq "input"} {
        set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $pin] != 1} {
            return 0
        }
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(fake|vtie_channel)} [get_property $cell ref_name]]} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[lindex [get_property $input activity] 2] ne "user" && [behind_macro $input [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}
set unannotated {}
set behind_macros 0
set idle 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ni {input output} || [lindex [get_property $pin activity] 2] eq "user"} {
        continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)] && [lindex $::so::activity($key) 0] == 0} {
        incr idle
    } elseif {[behind_macro $pin 3]} {
        incr behind_macros
    } else {
        lappend unannotated [get_full_name $pin]
    }
}
if {[llength $unannotated]} {
    puts "power_report: [llength $unannotated] pins have no activity from the workload, such as [lrange $unannotated 0 4]"
    exit 1
}
puts "power_report: $behind_macros pins on macro outputs left without activity, $idle more that the workload never toggles"
puts "power_report: activity from $activity"

# Sum each instance's internal, switching and leakage power
set scene [sta::cmd_scene]
set power {}
set clocked {}
foreach cell [sta::network_leaf_instances] {
    dict set power $cell [sta::instance_power $cell $scene]
    if {[regexp {^(SDFH|DLL|fake)} [get_property $cell ref_name]]} {
        lappend clocked $cell
    }
}
puts "power_report: [dict size $power] instances summed"

# Take the clock pins' share of the registers' and SRAMs' internal power: silence every other pin and sum again.
# Each pin keeps its duty, so that state-dependent tables read the same states. Every activity is read before the
# first is set, since each change makes the timer find every activity again.
set densities {}
set silenced {}
foreach cell $clocked {
    foreach pin [get_pins -of_objects $cell] {
        set figures [get_property $pin activity]
        dict set densities $cell [get_name $pin] [lindex $figures 0]
        if {[get_property $pin direction] in {input output} && ![get_property $pin is_clock]} {
            lappend silenced $pin [lindex $figures 1]
        }
    }
}
foreach {pin duty} $silenced {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set clock_internal {}
foreach cell $clocked {
    dict set clock_internal $cell [lindex [sta::instance_power $cell $scene] 0]
}

# Time the functional mode with the built clock tree, which tells the clock cells
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# Group each leaf instance, clock cells first by the clock on their output, then by the names the flow gives
set block [ord::get_db_block]
proc scan_only {inst} {
    set loads {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach bterm [[$iterm getNet] getBTerms] {
                lappend loads "port [$bterm getName]"
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set master [[$load getInst] getMaster]
                if {[regexp {^(BUF|HB)} [$master getName]]} {
                    lappend pending [$load getInst]
                } elseif {[string match DLL* [$master getName]] && [[$load getMTerm] getName] eq "D"} {
                    lappend loads SI
                } else {
                    lappend loads [[$load getMTerm] getName]
                }
            }
        }
    }
    foreach pin $loads {
        if {![regexp {^(SI|scan_in\[\d+\]|port scan_out.*)$} $pin]} {
            return 0
        }
    }
    return [llength $loads]
}
proc group_of {cell inst} {
    set master [[$inst getMaster] getName]
    set leaf [lindex [split [string map {\\ {}} [$inst getName]] .] end]
    if {$master eq "vtie_channel"} {
        return partitions
    }
    foreach {pattern group} {
        ^fakeregfile   "SRAMs, edge queues"
        ^fakeram       "SRAMs, burst tables"
        ^ICG           "clock gates"
        ^SDFH          "registers"
        ^DLL           "lock-up latches"
        ^TIE           "ties"
        ^(TAPCELL|FILLER|DECAP) "taps, fillers, decaps"
    } {
        if {[regexp $pattern $master]} {
            return $group
        }
    }
    if {[regexp {^clkload\d+$} $leaf]} {
        return "clock dummy loads"
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return "clock tree"
        }
    }
    if {[regexp {^(clkbuf_.*|.*_clock\d*|.*_repeater_\d+|delaybuf_.*|.*_delay_\d+(_\d+)?)$} $leaf]} {
        return "clock tree"
    }
    if {[regexp {^(hold\d+|scan_hold_\d+|cfg_phase_hold_\d+)$} $leaf]} {
        return [expr {[scan_only $inst] ? "hold buffers, shift" : "hold buffers, functional"}]
    }
    if {[regexp {^(place\d+|input\d+|output\d+|load_slew\d+|wire\d+|rebuffer\d+|split\d*|clone\d+|scan_out_buffer_\d+)$} $leaf]} {
        return "repair buffers"
    }
    return "combinational logic"
}

# Sum each group's power
set groups {}
set members {}
set clock_share {}
foreach cell [dict keys $power] {
    set group [group_of $cell [sta::sta_to_db_inst $cell]]
    set figures [dict get $power $cell]
    dict lappend members $group $cell
    if {![dict exists $groups $group]} {
        dict set groups $group {0.0 0.0 0.0 0.0}
        dict set clock_share $group 0.0
    }
    dict set groups $group [lmap total [dict get $groups $group] value $figures {expr {$total + $value}}]
    if {[dict exists $clock_internal $cell]} {
        dict set clock_share $group [expr {[dict get $clock_share $group] + [dict get $clock_internal $cell]}]
    }
}
puts "power_report: [dict size $power] instances grouped"

# Report power by group in mW, the clock pins' share of internal power beside it
set order {"clock tree" "clock dummy loads" "clock gates" registers "lock-up latches" "combinational logic"
           "repair buffers" "hold buffers, functional" "hold buffers, shift" ties "taps, fillers, decaps"
           "SRAMs, edge queues" "SRAMs, burst tables" partitions}
set sum {0.0 0.0 0.0 0.0}
puts ""
puts [format "%-26s %7s %10s %10s %10s %10s %7s %12s" group cells internal switching leakage total share "clock pins"]
set grand 0.0
foreach group [dict keys $groups] {
    set grand [expr {$grand + [lindex [dict get $groups $group] 3]}]
}
foreach group $order {
    if {![dict exists $groups $group]} {
        continue
    }
    lassign [dict get $groups $group] internal switching leakage total
    set share [expr {[dict exists $clock_share $group] && [dict get $clock_share $group] > 0 ? [format %.3f [expr {[dict get $clock_share $group] * 1e3}]] : ""}]
    puts [format "%-26s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%% %12s" $group [llength [dict get $members $group]] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
        [expr {100.0 * $total / $grand}] $share]
    set sum [lmap value $sum figure [dict get $groups $group] {expr {$value + $figure}}]
}
puts [format "%-26s %7d %10.3f %10.3f %10.3f %10.3f" total [dict size $power] {*}[lmap value $sum {expr {$value * 1e3}}]]

# Find registers off every clock gate whose D input comes back from their own output (a hold mux)
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver getInst] getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
proc holds_itself {inst} {
    set output [[$inst findITerm QN] getNet]
    set frontier [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            if {$net eq $output} {
                return 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [regexp {^(SDF|DLL|ICG|fake|vtie)} [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}
set ungated {}
set gated_count 0
foreach cell [dict get $members registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {[clock_gate_of $inst] ne ""} {
        incr gated_count
        continue
    }
    if {[holds_itself $inst]} {
        regsub {(\[\d+\])?_reg$} [string map {\\ {}} [get_full_name $cell]] {} register
        dict lappend ungated $register $cell
    }
}
puts ""
puts "power_report: $gated_count of [llength [dict get $members registers]] registers behind a clock gate"

# Report the wide ones with their clock cost: the clock pins' internal power and the switching of the clock
# pin's capacitance, with the share of cycles in which the output changes
puts [format "%-44s %5s %-14s %11s %10s" "register off every clock gate, with hold mux" bits clock "clock mW" "changes"]
set wide_total 0.0
set wide_bits 0
set volts [expr {$corner eq "SS" ? 0.63 : 0.7}]
foreach {register cells} [lsort -stride 2 -index 0 $ungated] {
    if {[llength $cells] < 16} {
        continue
    }
    set cost 0.0
    set changes 0.0
    foreach cell $cells {
        set density [dict get $densities $cell CLK]
        set capacitance [get_property [lindex [get_lib_pins */[get_property $cell ref_name]/CLK] 0] capacitance]
        set cost [expr {$cost + [dict get $clock_internal $cell] + 0.5 * $capacitance * 1e-15 * $volts * $volts * $density}]
        set changes [expr {$changes + [dict get $densities $cell QN] / max($density / 2.0, 1.0)}]
    }
    set clock [get_name [lindex [get_property [get_pins -of_objects [lindex $cells 0] -filter "name == CLK"] clocks] 0]]
    puts [format "%-44s %5d %-14s %11.4f %9.1f%%" $register [llength $cells] $clock [expr {$cost * 1e3}] \
        [expr {100.0 * $changes / [llength $cells]}]]
    set wide_total [expr {$wide_total + $cost}]
    incr wide_bits [llength $cells]
}
puts [format "%-44s %5d %-14s %11.4f" "total" $wide_bits "" [expr {$wide_total * 1e3}]]
puts "power_report: done"
