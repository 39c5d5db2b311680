# Hold padding where the resizer inserts nothing

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/5_grt.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Time on the guides that the repairs left, as the hold repairs before this one do
set top_layer [dict get {vtie_channel M5 vtie_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -global_routing
global_route -start_incremental
report_worst_slack -min -digits 1

# Pad each endpoint that still fails hold with small buffers at its pin, while its setup slack allows. On the
# revised partition the resizer's hold repair inserted nothing on three paths from configuration inputs into
# registers 20 ps behind the mean arrival (-16.8 ps, with 103 ps of setup slack), and gave no reason. A hold
# buffer (HB4xp67) there took the whole setup slack at the slow corner, so these are plain RVT buffers of
# about 10 ps at the fast corner and 20 ps at the slow one.
set hold_margin 5.0
set setup_reserve 30.0
# Set the placer up before the first insertion: with incremental global routing open, insert_buffer legalizes
# each new buffer, which crashes in a placer that has not run in this session
detailed_placement
# Take the endpoints' names first: each insertion leaves the path objects stale
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ni $endpoints} {
        lappend endpoints [get_full_name $pin]
    }
}
puts "hold pad: [llength $endpoints] endpoints fail hold"
set padded 0
foreach name $endpoints {
    set pin [sta::find_pin $name]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    for {set added 0} {$added < 8} {incr added} {
        if {[get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < $setup_reserve} {
            break
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_pad_$padded \
            -net_name hold_pad_net_$padded -location [lmap value $location {ord::dbu_to_microns $value}]
        incr padded
        estimate_parasitics -global_routing
    }
    puts [format "hold pad: [get_full_name $pin] hold %.1f ps, setup %.1f ps after %d buffers" \
        [get_property $pin slack_min] [get_property $pin slack_max] $added]
}
puts "hold pad: $padded buffers"
detailed_placement
global_route -end_incremental
check_placement -verbose
write_db $build/5_grt.odb

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
