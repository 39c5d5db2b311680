# Gray pointer buses across levels

# Measure every bit of one bus into its first synchronizer stage
# The delay starts at the launching flop's clock pin, as set_max_delay -ignore_clock_latency counts it. The
# arrival adds the launch clock's latency, so that the skew also covers the spread of the launching clock.
proc gray_bus {name pattern launch_clock} {
    set bits 0
    foreach cell [get_cells $pattern] {
        if {![regexp {pointer_sync\[(\d+)\]\.u_\w+_pointer_sync\.stage_q\[0\]_reg$} [get_full_name $cell] -> bit]} continue
        incr bits
        set pin [get_pins [get_full_name $cell]/D]
        set ends [find_timing_paths -to $pin -path_delay max -unconstrained]
        if {[llength $ends] != 1} { error "no single path into [get_full_name $pin]" }
        set end [lindex $ends 0]
        set clock [get_name [get_property $end startpoint_clock]]
        if {$clock ne $launch_clock} { error "[get_full_name $pin] is launched by $clock, not $launch_clock" }
        set delay [sta::time_sta_ui [$end data_arrival_time]]
        set arrival [sta::time_sta_ui [[$end path] arrival]]
        result gray_bit $name $bit [get_full_name [get_property $end startpoint]] [format %.1f $delay] [format %.1f $arrival]
    }
    result gray_bus $name $bits
}

puts "flat: Gray pointer buses"
foreach channel {0 1 2 3} {
    foreach lane {0 1} {
        set buffer u_channel$channel/u_lane${lane}_buffer
        gray_bus $buffer.write_pointer $buffer.gen_write_pointer_sync*stage_q* ch${channel}_lane${lane}_clk
        gray_bus $buffer.read_pointer $buffer.gen_read_pointer_sync*stage_q* core_clk
    }
}
