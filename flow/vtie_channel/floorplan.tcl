# Channel partition floorplan

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
read_verilog $build/1_synth.v
link_design vtie_channel

# Outline from the floorplan computation in the specification
set core_width 78.0
set core_height 62.64
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Replace flops by scan flops before any timing
scan_replace_flops

read_sdc $::env(PROJECT_ROOT)/constraints/vtie_channel.func.sdc
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Lane pins on the south edge, lane 0 west of lane 1, each clock in the middle of its group
set die_width [expr {$core_width + 2 * $margin}]
set half [expr {$die_width / 2}]
foreach lane {0 1} {
    set low [expr {$lane * $half + 1.0}]
    set high [expr {($lane + 1) * $half - 1.0}]
    set_io_pin_constraint -region bottom:$low-$high -group -order \
        -pin_names [concat [lmap port [get_ports lane${lane}_data*] {get_full_name $port}] lane${lane}_ctrl lane${lane}_rst_n]
    place_pin -pin_name lane${lane}_clk -layer M3 -location [list [expr {($low + $high) / 2}] 0] -force_to_die_boundary
}

# Record bus, configuration, status, clock, reset and scan on the north edge, core_clk at the centre
place_pin -pin_name core_clk -layer M3 -location [list $half [expr {$core_height + 2 * $margin}]] -force_to_die_boundary
set north [lmap port [get_ports {rec_* stat_* cfg_* rst_n scan_*}] {get_full_name $port}]
set_io_pin_constraint -region top:1.0-[expr {$die_width - 1.0}] -pin_names $north
place_pins -hor_layers M4 -ver_layers M3 -min_distance 0.144

# Well taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/2_floorplan.odb
report_design_area
