# Clock insertion and skew across levels

# Find the latest arrival of the active clock edge at a pin, by clock, counted from the clock's source edge
proc clock_arrivals {pin} {
    # Take the active edge from the clock-to-output arc
    set vertex [lindex [$pin vertices] 0]
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish

    # Keep the latest arrival of each clock
    set found {}
    set paths [$vertex path_iterator $active max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
        if {$kind eq "ideal"} { error "$clock is ideal at [get_full_name $pin]" }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $source]]}]
        if {![dict exists $found $clock] || $latency > [dict get $found $clock]} { dict set found $clock $latency }
    }
    $paths finish
    return $found
}

# A divider's register, whose output reaches a clock's source or a clock mux within a few gates, is no sink of
# the tree. In shift mode no clock is created after the divider, so the mux is what marks it.
proc drives_clock {pin} {
    set cell [get_cells -of_objects $pin]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach reached [get_fanout -from $output -flat -levels 3] {
            if {[sta::is_clock_src $reached]} { return 1 }
            # get_fanout can name a port or a hierarchical pin, which has no cell or more than one
            if {[catch {get_cells -of_objects $reached} reached_cells]} continue
            foreach reached_cell $reached_cells {
                if {[string match *_clock_mux.u_clock_mux [get_full_name $reached_cell]]} { return 1 }
            }
        }
    }
    return 0
}

# Collect the arrivals at every flop of both levels, leaving out the SRAMs and dividers
puts "flat: clock arrivals at every flop"
set latencies {}
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[drives_clock $pin]} {
        puts "flat: [get_full_name $pin] drives a clock and is left out as a divider"
        continue
    }
    incr flops
    dict for {clock latency} [clock_arrivals $pin] { dict lappend latencies $clock $latency }
}
if {!$flops} { error "no flops found" }

# Report each domain
foreach clock [lsort [dict keys $latencies]] {
    set values [dict get $latencies $clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    result clock $clock [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f $mean] \
        [format %.1f [tcl::mathfunc::max {*}$values]]
}

# Compare the forwarded cfg_clk with the mean cfg_clk arrival at the AXI4-Lite registers
if {$mode eq "func"} {
    # Find the registers of u_regs that the axi_* ports meet
    set axi_inputs [get_ports -filter "direction == input" axi_*]
    set axi_outputs [get_ports -filter "direction == output" axi_*]
    set axi_registers {}
    foreach cell [concat [get_fanout -from $axi_inputs -flat -endpoints_only -only_cells] \
            [get_fanin -to $axi_outputs -flat -startpoints_only -only_cells]] {
        if {[string match u_regs.* [get_full_name $cell]] && [get_full_name $cell] ni $axi_registers} {
            lappend axi_registers [get_full_name $cell]
        }
    }
    # Average their cfg_clk arrivals
    set values {}
    foreach name $axi_registers {
        set arrivals [clock_arrivals [get_pins $name/CLK]]
        if {![dict exists $arrivals cfg_clk]} { error "$name is no cfg_clk register" }
        lappend values [dict get $arrivals cfg_clk]
    }
    if {![llength $values]} { error "no register of u_regs meets the axi_* ports" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    # Take the port's arrival under either name, since the forwarded clock is generated on the port itself
    set port [clock_arrivals [sta::get_port_pin [get_ports cfg_clk_out]]]
    set forwarded [lindex [dict filter $port key cfg_clk cfg_clk_out] 1]
    if {$forwarded eq ""} { error "cfg_clk does not reach cfg_clk_out" }
    result forwarded cfg_clk_out [format %.1f $forwarded] [llength $values] [format %.1f $mean]
}
