# Parasitic estimates and repair settings

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Clock nets run on M5 and above, far below the platform's average clock wire resistance
set_wire_rc -clock -layer M5

# Repair buffers in LVT, SLVT only where a swap is needed for timing
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*]

# Hold buffers (35 to 80 ps each), freed only while hold is repaired, so that a long hold fix takes a few cells
set hold_cells [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]

# Global routing on the level's own layers: the partition ends on M5, and the top leaves M8 and M9 to power
proc route_globally {report} {
    set top_layer [dict get {vtie_channel M5 vtie_top M7} $::level]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    set_global_routing_layer_adjustment M2-$top_layer 0.25
    pin_access
    global_route -congestion_iterations 100 -congestion_report_file $report -verbose
}
