# Final database, netlist and parasitics

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/$::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl

# Make the threshold-voltage swaps of the hold ECO (flow/hold_swap.tcl), one instance and its new master a line
set handle [open $build/hold_swaps.txt]
foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name twin
    # The list names instances as the timer does; the database escapes the brackets of register names
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
        error "final: cannot make $name a $twin"
    }
}
close $handle

# Write the database and the DEF before extraction, which drops the router's patches
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# Extract with the kit's rules and via resistances (setRC.tcl), which the technology LEF leaves out, and time on
# the result
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# Report
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_design_area
