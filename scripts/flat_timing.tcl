# Flat timing across levels

set root [file normalize [file dirname [info script]]/..]

# Read the settings from the environment, with the sign-off run's outputs as defaults
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
if {$corner ni {slow fast}} { error "FLAT_CORNER must be slow or fast, not $corner" }
if {$mode ni {func shift}} { error "FLAT_MODE must be func or shift, not $mode" }
set tag [dict get {slow SS fast FF} $corner]
set top_netlist [setting FLAT_TOP_NETLIST $root/build/signoff/vtie_top/layout/final.v]
set channel_netlist [setting FLAT_CHANNEL_NETLIST $root/build/signoff/vtie_channel/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $root/build/signoff/vtie_top/parasitics/$tag.spef]
set channel_spef [setting FLAT_CHANNEL_SPEF $root/build/signoff/vtie_channel/parasitics/$tag.spef]
set output [file normalize [setting FLAT_OUTPUT $root/build/flat/${mode}_$corner]]
set sdc $root/constraints/vtie_top.$mode.sdc
foreach path [list $top_netlist $channel_netlist $sdc] {
    if {![file readable $path]} { error "cannot read $path" }
}
file mkdir $output
file delete $output/constraints.txt
puts "flat: $mode mode at the $corner corner ($tag), reports in $output"

# Write result lines for the driver, tab separated
proc result {args} {
    puts [join [concat result $args] \t]
}

# Read the three Vt flavours of the corner
puts "flat: reading the $tag Liberty"
# Silence the kit's warning on timing groups of output pins, which says nothing here
suppress_msg 1212
set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
file mkdir $output/liberty
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt $tag]
    }

    # Strip the when condition from the clock gates' CLK to GCLK arcs in a run-time copy. OpenSTA passes no
    # rising edge through an ICG whose SE or ENA is held at 1, which would leave every gated flop unclocked in shift.
    set name asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    set handle [open $nldm/$name]
    set text [read $handle]
    close $handle
    set gated [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {!$gated} { error "no clock gate arc condition found in $name" }
    set handle [open $output/liberty/$name w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $output/liberty/$name
}

# Read the SRAMs' typical view, which the SDC derates by 10%
read_liberty $nldm/fakeregfile_128x64.lib
read_liberty $nldm/fakeram_256x128.lib

# Link the top with the partition as real hierarchy
puts "flat: linking vtie_top with $channel_netlist"
read_verilog $channel_netlist
read_verilog $top_netlist
link_design vtie_top
foreach channel {0 1 2 3} {
    set instance [get_cells -quiet u_channel$channel]
    if {[llength $instance] != 1 || ![get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "vtie_channel"} {
        error "u_channel$channel is not a vtie_channel module in the linked design"
    }
    set cells [llength [get_cells u_channel$channel/*]]
    if {$cells < 1000} { error "u_channel$channel holds only $cells cells" }
}
puts "flat: four copies of vtie_channel with $cells cells each"

# Read the parasitics of the top and of every partition copy
if {$top_spef eq "none" || $channel_spef eq "none"} {
    puts "flat: no parasitics read, wires have no delay"
    result parasitics none none
} else {
    puts "flat: reading $top_spef"
    read_spef $top_spef
    foreach channel {0 1 2 3} {
        puts "flat: reading $channel_spef for u_channel$channel"
        read_spef -path u_channel$channel $channel_spef
    }
    report_parasitic_annotation -report_unannotated > $output/unannotated.txt

    # Count the unannotated drivers that have a load, which the tree's dummy loads and unused ports lack.
    # A partially annotated driver is listed with its missing loads, indented once more.
    set handle [open $output/unannotated.txt]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    if {![string match "Found * unannotated drivers." [lindex $lines 0]]} { error "no annotation summary in $output/unannotated.txt" }
    set loaded 0
    set partial 0
    set section ""
    foreach line $lines {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
        if {[string match "  *" $line]} continue
        if {$section eq "partially unannotated"} {
            incr partial
            continue
        }
        set pin [sta::find_pin [string trim $line]]
        if {$pin eq "NULL" || $section eq ""} { error "unexpected line in $output/unannotated.txt: $line" }
        set loads 0
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} { incr loads [[$pins next] is_load] }
        $pins finish
        if {$loads} { incr loaded }
    }
    result parasitics $loaded $partial
}

# Read the top's constraints as the built tree sees them
puts "flat: reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc

# Bound the crossings inside every partition copy as the partition's own SDC does, with the top's clock names.
# The top's constraints see the partition through its timing view, which hides these paths.
if {$mode eq "func"} {
    foreach channel {0 1 2 3} {
        set prefix u_channel$channel
        set block_sync [get_cells $prefix/*block_reset_sync.u_sync.stage_q*]
        set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $block_sync
        set_false_path -hold -from [get_clocks core_clk] -to $block_sync
        foreach lane {0 1} {
            set lane_clock [get_clocks ch${channel}_lane${lane}_clk]
            set write_sync [get_cells $prefix/u_lane${lane}_buffer.gen_write_pointer_sync*stage_q*]
            set read_sync [get_cells $prefix/u_lane${lane}_buffer.gen_read_pointer_sync*stage_q*]
            set_max_delay 600 -ignore_clock_latency -from $lane_clock -to $write_sync
            set_false_path -hold -from $lane_clock -to $write_sync
            set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $read_sync
            set_false_path -hold -from [get_clocks core_clk] -to $read_sync
            set storage [get_cells $prefix/u_lane${lane}_buffer.storage*]
            set_max_delay 600 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
            set_false_path -hold -from $storage -to [get_clocks core_clk]
        }
    }
}

# Each partition's lane clock muxes are AO22 cells whose arcs carry no condition, so case analysis on scan_mode
# leaves both legs passing. Cut the deselected leg as the partition's own functional constraints do, and in shift
# mode the lane clock leg, which the top's shift constraints declare at the ports: without this every lane
# register of the four copies has two clocks.
set lane_muxes [get_cells u_channel*/u_lane*_clock_mux.u_clock_mux]
if {[llength $lane_muxes] != 8} { error "found [llength $lane_muxes] lane clock muxes, not 8" }
set_disable_timing -from [dict get {func B1 shift A1} $mode] -to Y $lane_muxes

# Propagate every clock through both levels
set_propagated_clock [all_clocks]

# Count the lane crossings that no bound covers, because a path between clocks with no common period would be
# timed on an arbitrary edge pair. With none left, OpenSTA's warning about the missing period carries nothing.
suppress_msg 1010
if {$mode eq "func"} {
    set unbounded 0
    foreach lane_clock [get_clocks ch*_lane*_clk] {
        set name [get_name $lane_clock]
        incr unbounded [llength [find_timing_paths -from $lane_clock -to [get_clocks core_clk] -path_group core_clk]]
        incr unbounded [llength [find_timing_paths -from [get_clocks core_clk] -to $lane_clock -path_group $name]]
    }
    result crossings $unbounded
}

# Check the constraints
puts "flat: checking the constraints"
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $problem 0]
    set objects [lrange $problem 1 end]
    # In functional mode scan_clk is held at 0, so the lock-up latches behind the partitions, which only it
    # clocks, have no clock and pass nothing
    if {$mode eq "func"} {
        set objects [lsearch -all -inline -not -glob $objects scan_lockup_*]
        if {![llength $objects]} {
            continue
        }
        set message [regsub {\d+} $message [llength $objects]]
    }
    result constraint [llength $objects] $message
    set handle [open $output/constraints.txt a]
    puts $handle $message
    foreach object $objects { puts $handle "  $object" }
    close $handle
}

# Report slack, setup at the slow corner and hold at the fast one
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
puts "flat: timing $check"
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing [sta::endpoint_violation_count $side]
result slack $check [format %.1f $worst] [format %.1f $total] $failing
report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $output/paths_$check.rpt
puts "flat: worst paths in $output/paths_$check.rpt"

# Run further reports in this session
foreach script [setting FLAT_REPORTS ""] {
    puts "flat: running $script"
    source $script
}

result end
