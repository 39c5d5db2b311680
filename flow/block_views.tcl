# Timing views of the block

source $::env(PROJECT_ROOT)/flow/load.tcl
set databases $::env(HANDOFF_SOURCE)
set work $::env(HANDOFF_WORK)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set task $::env(VIEW_TASK)
puts "block views: $task, $mode mode at the $corner corner"

read_db $databases/vtie_top/6_final.odb
set ::clock_tree_built 1

# Read the mode's constraints. The model leaves out the driving cells, because the chip times its own drivers, and
# the port delays, which a timing model does not take. Without them nothing refers to cfg_clk when it is removed.
set dropped {}
if {$task eq "model"} {
    set dropped {set_driving_cell set_input_delay set_output_delay}
}
foreach command $dropped {
    rename $command kit_$command
    proc $command {args} {}
}
read_sdc $::env(PROJECT_ROOT)/constraints/vtie_top.$mode.sdc
foreach command $dropped {
    rename $command {}
    rename kit_$command $command
}
set_propagated_clock [all_clocks]

# Hold the clock gates' test enables at 0 in shift mode. OpenSTA passes no clock edge through a clock gate whose
# test enable is held at 1, which would leave every gated register out of the view.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
}
source $::env(PROJECT_ROOT)/flow/settings.tcl
read_spef $databases/vtie_top/6_final.spef
file mkdir $work/raw
set figures [open $work/raw/vtie_top_${mode}_${corner}_$task.tsv w]

# Find a clock's arrival at a pin, early or late, for a rising or falling edge at the clock's source
proc arrival {pin clock side {edge rise}} {
    sta::worst_slack_cmd max
    set found ""
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge $side] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq $edge} {
            set found [format %.3f [sta::time_sta_ui $time]]
        }
    }
    if {$found eq ""} {
        error "block views: $clock does not reach [get_full_name $pin]"
    }
    return $found
}

# Record the mean arrival of each clock at the top's registers, with the driving cells in the figures and without
# them in the model
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    if {$mean != 0.0} {
        puts $figures "mean\t$name\t[format %.3f $mean]"
    }
}

if {$task eq "figures"} {
    # Write the constraints as the timer holds them, for the integrator's SDC
    write_sdc -no_timestamp -digits 3 $work/raw/vtie_top_${mode}_$corner.sdc

    # Record the clock arrival at each register that a port budget counts from
    set handle [open $work/raw/vtie_top_${mode}_$corner.sdc]
    set text [read $handle]
    close $handle
    set references {}
    foreach {match clock name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] -m\w+ -add_delay -reference_pin \[get_pins \{(\S+)\}\]} $text] {
        dict set references $name $clock
    }
    dict for {name clock} $references {
        set pin [get_pins $name]
        puts $figures "reference\t$name\t$clock\t[arrival $pin $clock min]\t[arrival $pin $clock max]"
    }

    # Record the forwarded clock at its port
    if {$mode eq "func"} {
        set port [sta::get_port_pin [get_ports cfg_clk_out]]
        puts $figures "forwarded\tcfg_clk_out\tcfg_clk_out\t[arrival $port cfg_clk_out min]\t[arrival $port cfg_clk_out max]"
    }

} else {
    # Leave dividers out of the sinks of a tree, as the flat clock report does
    proc drives_clock {pin} {
        set cell [get_cells -of_objects $pin]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            foreach reached [get_fanout -from $output -flat -levels 3] {
                if {[sta::is_clock_src $reached]} {
                    return 1
                }
            }
        }
        return 0
    }

    # Collect the earliest and latest arrival of each clock edge at the top's flops, and at every partition clock
    # pin, to which the partition's own insertion delay is added from its view afterwards
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match fake* $master] && $master ne "vtie_channel" && ![drives_clock $pin]} {
            lappend sinks registers $pin
        }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vtie_channel"] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend sinks [get_full_name $pin] $pin
        }
    }
    sta::worst_slack_cmd max
    set insertion {}
    foreach {sink pin} $sinks {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            foreach edge {rise fall} {
                set mark [dict get {rise ^ fall v} $edge]
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock found] || $found ne $mark} {
                        continue
                    }
                    set latency [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
                    set key [list $clock $sink $side $edge]
                    if {[dict exists $insertion $key]} {
                        set latency [tcl::mathfunc::$side $latency [dict get $insertion $key]]
                    }
                    dict set insertion $key $latency
                }
                $paths finish
            }
        }
    }
    dict for {key latency} $insertion {
        puts $figures "insertion\t[join $key \t]\t[format %.3f $latency]"
    }

    # Remove the forwarded clock, which is generated on its own port: a timing model would give it an arc from
    # the port to itself. The port is then timed as an output of the clock that drives it.
    delete_generated_clock [get_clocks cfg_clk_out]

    # Time the cfg_clk registers from a port. A timing model writes arcs only for clocks that enter at a port, and
    # cfg_clk is generated inside. For this session alone the cfg_clk mux takes its shift input straight from the
    # scan_clk port, which carries a clock of the cfg_clk period, and the core clock mux's scan leg is cut, so that
    # scan_clk reaches no other register. Every arc of the cfg_clk registers then counts from scan_clk, and the
    # difference between the two ways into the mux (the offsets) moves it onto core_clk afterwards.
    if {$mode eq "func"} {
        set mux u_clock_reset.u_cfg_clock_mux.u_clock_mux
        set divided {}
        foreach side {min max} {
            foreach edge {rise fall} {
                dict set divided $side $edge [arrival [get_pins $mux/Y] cfg_clk $side $edge]
            }
        }
        set period [get_property [get_clocks cfg_clk] period]
        set block [ord::get_db_block]
        set shift_input [$block findITerm $mux/B1]
        $shift_input disconnect
        $shift_input connect [[$block findBTerm scan_clk] getNet]
        unset_disable_timing -from B1 -to Y [get_cells $mux]
        set_disable_timing -from B1 -to Y [get_cells u_clock_reset.u_core_clock_mux.u_clock_mux]
        foreach name {A2 B2} value {0 1} {
            [$block findITerm $mux/$name] disconnect
            set_case_analysis $value [get_pins $mux/$name]
        }
        delete_generated_clock [get_clocks cfg_clk]
        unset_case_analysis [get_ports scan_clk]
        create_clock -name cfg_clk_port -period $period [get_ports scan_clk]
        set_propagated_clock [get_clocks cfg_clk_port]
        foreach side {min max} {
            foreach edge {rise fall} {
                set offset [expr {[dict get $divided $side $edge] - [arrival [get_pins $mux/Y] cfg_clk_port $side $edge]}]
                puts $figures "offset\t$side\t$edge\t[format %.3f $offset]"
            }
        }
    }

    # Write the timing model of this corner and mode
    set suffix [dict get {func "" shift _shift} $mode]
    write_timing_model -scene $corner -library_name vtie_top_$corner$suffix $work/raw/vtie_top_$corner$suffix.lib
    puts "block views: wrote $work/raw/vtie_top_$corner$suffix.lib"
}
close $figures
