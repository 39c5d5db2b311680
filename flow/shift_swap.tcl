# Shift-mode hold candidates on the routed database

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/$::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift.sdc
set_propagated_clock [all_clocks]

# Hold the clock gates' test enables at 0, as the shift-mode hold repair does
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Time on the extracted layout, as the functional hold ECO does
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# The timer reads the extracted parasitics only from SPEF
write_spef $build/shift_swap.spef
read_spef $build/shift_swap.spef
report_worst_slack -min -digits 3

# List, for each chain hop that holds by less than 3 ps, the launching scan flop or the first logic cell back
# from the endpoint that has a slower twin. This session cannot see functional setup, so the functional hold
# ECO (flow/hold_swap.tcl) makes each swap only where functional setup keeps its margin. A slower twin only
# adds delay, so the shift-mode endpoint gains. The revised partition missed shift-mode hold at one chain hop
# by 0.0002 ps after routing with a 3 ps margin on global-route parasitics (channel-signoff-8). That hop held
# by more than 1 ps here, because sign-off passes the clock through clock gates whose test enable is high, which
# this session holds at 0, so the margin is 3 ps.
proc slower_twin {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

set handle [open $build/shift_swaps.txt w]
set listed 0
foreach end [find_timing_paths -path_delay min -slack_max 3.0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set master [get_property $cell ref_name]
        if {[regexp {^(DFF|DHL|DLL|ICG|TIE)} $master]} {
            break
        }
        set twin [slower_twin $master]
        if {$twin ne ""} {
            puts $handle [list [get_full_name $cell] $twin $endpoint]
            puts [format "shift_swap: %s holds by %.3f ps, candidate %s to %s" $endpoint [get_property $end slack] \
                [get_full_name $cell] $twin]
            incr listed
            break
        }
    }
}
close $handle
puts "shift_swap: $listed candidates"

# Write the shift-mode hold slack of every scan flop's scan input, worst of both corners, for the clock leaf swaps
# of the setup ECO (flow/setup_swap.tcl), which change the clock arrival at whole leaves
set handle [open $build/shift_si_hold.txt w]
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set slack [get_property [get_pins [get_full_name $cell]/SI] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
        set slack 1e9
    }
    puts $handle [list [get_full_name $cell] $slack]
}
close $handle
