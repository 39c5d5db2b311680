# Placement, scan stitching and placement-stage repair

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
read_db $build/3_pdn.odb
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/$level/chains.tcl

# Ports that the functional constraints hold at 0
set held_ports [dict get {vtie_channel {scan_en scan_mode} vtie_top {scan_en scan_mode scan_clk}} $level]

# Stop on constraints that leave endpoints untimed
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "place: the constraints leave endpoints untimed or clocks undefined"
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains in placement order
scan_stitch $scan_chains 5.4
global_connect

# Synthesis leaves one tie cell for each constant, which drives every constant input: at the top, the queue
# SRAMs' unused data and mask bits put 256 loads on one TIEHI and 38 on one TIELO, and repair skips constant
# nets, so their slew stays. Give each group of at most 16 neighbouring loads a tie cell of its own at the
# group's centre: loads sorted by x into strips of four groups, each strip by y. The resizer's
# repair_tie_fanout would put 294 tie cells, one for each load, along the SRAM edges.
proc split_tie_nets {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^TIE(HI|LO)} [$master getName]]} {
            continue
        }
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] -> x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set groups {}
        set strip [expr {4 * $limit}]
        set sorted [lsort -integer -index 1 $loads]
        for {set first 0} {$first < [llength $sorted]} {incr first $strip} {
            set column [lsort -integer -index 2 [lrange $sorted $first [expr {$first + $strip - 1}]]]
            for {set start 0} {$start < [llength $column]} {incr start $limit} {
                lappend groups [lrange $column $start [expr {$start + $limit - 1}]]
            }
        }
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            if {$index == 0} {
                set tie $inst
                set group_net $net
            } else {
                set name [$inst getName]_split_$index
                set tie [odb::dbInst_create $block $master $name]
                set group_net [odb::dbNet_create $block ${name}_net]
                [$tie findITerm [[$output getMTerm] getName]] connect $group_net
                foreach load $group {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $group_net
                }
            }
            $tie setLocation {*}$centre
            $tie setPlacementStatus PLACED
            incr index
        }
        puts "place: [$inst getName] [$master getName] split into [llength $groups] tie cells for [llength $loads] loads"
        incr split
    }
    puts "place: $split tie nets split"
}
split_tie_nets 16

# Buffer every data input at its pin. Inputs held by case analysis are left out here and get their tree from
# repair_design below.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# Give each partition's test-mode inputs a buffer at the pin. The partition's view sets no slew limit on them, so
# repair at the top left one BUFx24 driving the scan_mode pins of all four partitions across the die (top-route-7):
# 1.5 ns of slew at the lane clock muxes' selects at FF, which flat timing carries onto the lane clocks.
if {$level eq "vtie_top"} {
    foreach pin [get_pins {u_channel*/scan_mode u_channel*/scan_en}] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
        set name [string map {/ _} [get_full_name $pin]]_buffer
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.0}]] \
            -buffer_name $name -net_name ${name}_net
    }
}

# Repair slew, load and fanout, then setup at the slow corner. Both modes hold scan_en and scan_mode constant,
# the top's functional mode holds scan_clk low, and repair skips a constant net, so these are freed for this
# step to get their buffer trees.
estimate_parasitics -placement
unset_case_analysis [get_ports $held_ports]
# In the partition the scan enable's tree (4,290 SE pins) took 222 BUFx16f, a sixth of the routed cell area
# outside the flops and logic that the utilization target leaves (channel-signoff-9): its tree is built from
# buffers up to BUFx8 instead, which the slew limit allows at a few more cells
set large_buffers [get_lib_cells {BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*}]
if {$level eq "vtie_channel"} {
    set_dont_use $large_buffers
}
repair_design -slew_margin 20 -cap_margin 20
if {$level eq "vtie_channel"} {
    unset_dont_use $large_buffers
}
set_case_analysis 0 [get_ports $held_ports]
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
