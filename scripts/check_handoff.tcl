# Hand-off views as an integrator reads them

set root [file normalize [file dirname [info script]]/..]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set views [file normalize [setting HANDOFF_OUT $root/build/handoff]]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set step [setting CHECK_STEP ""]
set out $views/check
set corners {SS slow TT typical FF fast}

# Every view that the hand-off holds, and the steps that read them
set expected {
    gds/vtie_top.gds gds/vtie_top_own.gds gds/vtie_channel.gds
    lef/vtie_top.lef lef/vtie_channel.lef
    liberty/vtie_top_SS.lib liberty/vtie_top_TT.lib liberty/vtie_top_FF.lib
    netlist/vtie_top.v netlist/vtie_top_physical.v netlist/vtie_channel.v netlist/vtie_channel_physical.v
    spef/vtie_top_SS.spef spef/vtie_top_TT.spef spef/vtie_top_FF.spef
    spef/vtie_channel_SS.spef spef/vtie_channel_TT.spef spef/vtie_channel_FF.spef
    sdc/vtie_top_SS.func.sdc sdc/vtie_top_SS.shift.sdc sdc/vtie_top_TT.func.sdc sdc/vtie_top_TT.shift.sdc
    sdc/vtie_top_FF.func.sdc sdc/vtie_top_FF.shift.sdc
}

proc note {text} {
    puts "check: $text"
    flush stdout
}

proc read_view {path} {
    note "read $path"
}

proc slurp {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Pins of a LEF macro, by name, with their direction and use
proc lef_pins {path} {
    set pins {}
    set name ""
    foreach line [split [slurp $path] \n] {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            dict set pins $name {direction "" use SIGNAL}
        } elseif {$name ne "" && [regexp {^    DIRECTION (\S+) ;$} $line -> direction]} {
            dict set pins $name direction $direction
        } elseif {$name ne "" && [regexp {^    USE (\S+) ;$} $line -> use]} {
            dict set pins $name use $use
        } elseif {[regexp {^  END (\S+)$} $line]} {
            set name ""
        }
    }
    return $pins
}

if {$step eq ""} {
    file delete -force $out
    file mkdir $out
    set failures {}

    # Look for every view
    foreach view $expected {
        if {![file exists $views/$view] || [file size $views/$view] == 0} {
            lappend failures "missing or empty view $view"
        }
    }

    # The kit gives one set of extraction rules, so the corners' parasitics must be the same file
    foreach level {vtie_top vtie_channel} {
        set first ""
        foreach tag {SS TT FF} {
            set path $views/spef/${level}_$tag.spef
            if {![file exists $path]} continue
            if {$first eq ""} {
                set first $path
            } elseif {[catch {exec cmp -s $path $first}]} {
                lappend failures "$path differs from $first"
            }
        }
    }

    # Run each step in a session of its own, one corner and mode at a time
    set steps {}
    foreach {tag corner} $corners {
        foreach mode {func shift} {
            lappend steps macro_${tag}_$mode
        }
    }
    lappend steps netlist_vtie_channel netlist_vtie_channel_physical netlist_vtie_top netlist_vtie_top_physical
    if {![llength $failures]} {
        foreach name $steps {
            note "$name: running, log in $out/$name.log"
            set ::env(CHECK_STEP) $name
            set status [catch {exec openroad -no_init -no_splash -exit -threads 2 [info script] > $out/$name.log 2>@1}]
            foreach line [split [slurp $out/$name.log] \n] {
                if {[string match "check: *" $line] || [string match "FAIL  *" $line]} {
                    puts $line
                }
            }
            if {$status} {
                lappend failures "$name failed, see $out/$name.log"
            }
        }
    } else {
        note "steps not run, since views are missing"
    }
    foreach view $expected {
        if {[string match gds/* $view]} {
            note "not read: $view (layout, no reader in this check; present, [file size $views/$view] bytes)"
        }
    }
    note "not read: spef/*_TT.spef and spef/*_FF.spef other than compared with the SS file"
    foreach text $failures {
        puts "FAIL  $text"
    }
    if {[llength $failures]} {
        note "[llength $failures] failed"
        exit 1
    }
    note "all passed"
    exit 0
}

set failed 0
proc fail {text} {
    puts "FAIL  $text"
    set ::failed 1
}

if {[regexp {^macro_(\w\w)_(\w+)$} $step -> tag mode]} {
    # Read the block as a macro of one corner
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/lef/vtie_top.lef
    read_view lef/vtie_top.lef
    read_liberty $views/liberty/vtie_top_$tag.lib
    read_view liberty/vtie_top_$tag.lib

    # The constraints name the kit's buffer as the driver of every input
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

    # Compare the pins of the abstract and the timing model
    set pins [lef_pins $views/lef/vtie_top.lef]
    set found [regexp -all -inline {(?n)^    pin\("([^"]+)"\) \{$} [slurp $views/liberty/vtie_top_$tag.lib]]
    set modelled [lmap {match name} $found {set name}]
    foreach name [dict keys $pins] {
        if {$name ni $modelled} {
            fail "$step: pin $name of the abstract is missing from the timing model"
        }
    }
    foreach name $modelled {
        if {![dict exists $pins $name]} {
            fail "$step: pin $name of the timing model is missing from the abstract"
        }
    }

    # Place the block in a wrapper with one port for each of its signal pins
    set widths {}
    set directions {}
    dict for {name pin} $pins {
        if {[dict get $pin use] ne "SIGNAL"} continue
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        dict set directions $base [string tolower [dict get $pin direction]]
        if {$bit eq ""} {
            set bit -1
        }
        dict lappend widths $base $bit
    }
    set declarations {}
    set connections {}
    dict for {base bits} $widths {
        set range [expr {[lindex $bits 0] < 0 ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
        lappend declarations "    [dict get $directions $base] $range$base;"
        lappend connections "        .$base\($base\)"
    }
    set wrapper $out/vtie_chip_$step.v
    set handle [open $wrapper w]
    puts $handle "module vtie_chip ([join [dict keys $widths] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "    vtie_top u_block (\n[join $connections ,\n]\n    );"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    if {[catch {link_design vtie_chip} message]} {
        fail "$step: the wrapper does not link: $message"
        exit 1
    }
    note "$step: u_block links as [get_property [get_cells u_block] ref_name], [dict size $pins] pins"

    # Time the block's ports against its constraints
    read_sdc $views/sdc/vtie_top_$tag.$mode.sdc
    read_view sdc/vtie_top_$tag.$mode.sdc
    report_checks -path_delay min_max -format end -group_path_count 100000 -endpoint_path_count 1 -digits 1 \
        > $out/ports_$step.rpt
    foreach side {max min} check {setup hold} {
        set worst [sta::worst_slack_cmd $side]
        if {$worst > 1e20} {
            fail "$step: no $check check is timed"
            continue
        }
        note [format "%s: %s worst %.1f ps, %d failing endpoints" $step $check [sta::time_sta_ui $worst] \
            [sta::endpoint_violation_count $side]]
    }

    # List the signal ports that reach no timing check, for the record
    set untimed {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[sta::is_clock [sta::get_port_pin $port]]} continue
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay min_max]
        } else {
            set paths [find_timing_paths -to $port -path_delay min_max]
        }
        if {![llength $paths]} {
            lappend untimed $name
        }
    }
    set handle [open $out/untimed_$step.txt w]
    puts $handle [join $untimed \n]
    close $handle
    note "$step: [llength $untimed] ports untimed (constant, asynchronous or without an arc in this mode), listed in $out/untimed_$step.txt"
} elseif {[regexp {^netlist_(vtie_\w+?)(_physical)?$} $step -> level physical]} {
    # Read the kit's cells, the SRAMs and, for the top, the partition's abstract
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeregfile_128x64 fakeram_256x128} {
        read_lef $platform/lef/$macro.lef
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    if {$level eq "vtie_top"} {
        read_lef $views/lef/vtie_channel.lef
        read_view lef/vtie_channel.lef
    }
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                       SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
        }
    }

    # Link the netlist
    set netlist netlist/$level$physical.v
    read_verilog $views/$netlist
    read_view $netlist
    if {[catch {link_design $level} message]} {
        fail "$step: $netlist does not link: $message"
        exit 1
    }

    # Count the instances by kind: a logic cell without a timing view is a failure
    set kinds {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[sta::find_liberty_cell $master] ne "NULL"} {
            dict incr kinds timed
        } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            dict incr kinds physical
        } elseif {$master eq "vtie_channel"} {
            dict incr kinds partition
        } else {
            dict incr kinds unlinked
            fail "$step: [$inst getName] is a $master, which has no timing view"
        }
    }
    note "$step: $netlist links: [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]"

    # Annotate the logical netlist with its parasitics
    if {$physical eq ""} {
        read_spef $views/spef/${level}_SS.spef
        read_view spef/${level}_SS.spef
        report_parasitic_annotation > $out/annotation_$step.txt
        set summary [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} [slurp $out/annotation_$step.txt]]
        note "$step: [join [lmap {match count kind} $summary {string cat "$count $kind drivers"}] {, }]"
        if {![llength $summary]} {
            fail "$step: no annotation summary"
        }
    }
} else {
    error "unknown step $step"
}
if {$failed} {
    exit 1
}
note "$step passed"
