# Repair of the patched partition on extracted parasitics

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/5_patch.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(ECO_DIR)/eco_procs.tcl
read_spef $build/eco.spef
set block [ord::get_db_block]

# Report the new logic's timing as extracted
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair the cells that the patch added, then route what changed
set handle [open $build/eco_cells.txt]
set new_cells [split [string trim [read $handle]] \n]
close $handle
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set placed [open_patch]
repair_new_logic $new_cells {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
puts "eco: repair on extracted parasitics changed $changed cells"
route_changes $placed {} $build/logs/repair.log
write_db $build/5_route.odb
