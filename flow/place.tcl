# Placement, scan stitching and placement-stage repair

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
read_db $build/3_pdn.odb
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/$level/chains.tcl

# Stop on constraints that leave endpoints untimed
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "place: the constraints leave endpoints untimed or clocks undefined"
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains in placement order
scan_stitch $scan_chains 5.4
global_connect

# Buffer every data input at its pin. Inputs held by case analysis are left out here and get their tree from
# repair_design below.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# Repair slew, load and fanout, then setup at the slow corner. Both modes hold scan_en constant, and repair
# skips a constant net, so the scan enable is freed for this step to get its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000
detailed_placement
optimize_mirroring
write_db $build/4_place.odb
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_design_area
