# Top level floorplan

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/scan.tcl
read_verilog $build/1_synth.v
link_design vtie_top

# Outline from the floorplan computation in the specification: a 2:1 die
set die_height 175.32
set die_width [expr {2 * $die_height}]
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

scan_replace_flops
read_sdc $::env(PROJECT_ROOT)/constraints/vtie_top.func.sdc
source $::env(PROJECT_ROOT)/flow/settings.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc micron {value} {
    return [expr {round($value * $::dbu)}]
}

# Fix a macro at a lower-left corner and orientation
proc place_block {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [micron $x] [micron $y]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at $x $y $orientation"
}

# Move an SRAM by less than a track pitch, so that the centres of its M4 pins lie on M4 tracks and on an M3
# track. The west burst table stood 30 nm off the M4 tracks, and the router found no path into 11 of its pins
# (DRT-0255). It moves down, never up, because the tables touch the north edge of the core.
proc snap_to_tracks {inst} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set pin [lsearch -inline -not [lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }] {}]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [lrange [[$block findTrackGrid [$tech findLayer M3]] getGridX] 0 1] x0 x1
    lassign [lrange [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0 1] y0 y1
    set dx [expr {round(double($pin_x - $x0) / ($x1 - $x0)) * ($x1 - $x0) + $x0 - $pin_x}]
    set dy [expr {($pin_y - $y0) / ($y1 - $y0) * ($y1 - $y0) + $y0 - $pin_y}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
    set core [$block getCoreArea]
    set placed [$inst getBBox]
    if {[$placed xMin] < [$core xMin] || [$placed xMax] > [$core xMax] || [$placed yMin] < [$core yMin] || [$placed yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core after moving onto the tracks"
    }
    puts "floorplan: [$inst getName] moved by $dx $dy nm onto the M3 and M4 tracks"
}

# Instances of one master, in name order
proc instances_of {master} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set inst
    }]
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Partitions in a row on the south edge, channel 0 at the west end, plain channels between them
set channels [instances_of vtie_channel]
set partition_master [[ord::get_db] findMaster vtie_channel]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set core_box [$block getCoreArea]
set core_width [expr {([$core_box xMax] - [$core_box xMin]) / double($dbu)}]
set gap [expr {floor(($core_width - 4 * $partition_width) / 3.0 / 0.216) * 0.216}]
if {$gap < 4.0 || $gap > 12.0} {
    error "floorplan: channels of $gap um between partitions"
}

# Step the partitions on a 0.432 um grid, a whole number of M3, M4 and site pitches, so that every copy's M3
# pins stay on the top's tracks. The 80.16 um outline is no whole number of M3 pitches, and copies placed 6.912 um
# apart left the pins of two copies between tracks (DRT-0073, no access point).
set step [expr {floor(($partition_width + $gap) / 0.432) * 0.432}]
set x $margin
foreach inst $channels {
    place_block $inst $x $margin R0
    set x [expr {$x + $step}]
}
set row_top [expr {$margin + $partition_height}]

# Edge queues in two columns beside the merge, pin edges (west in R0) facing the centre
set centre [expr {$die_width / 2}]
set queue_master [[ord::get_db] findMaster fakeregfile_128x64]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set merge_half 22.0
set queue_low [expr {$row_top + 12.0}]
foreach inst [instances_of fakeregfile_128x64] {column level} {west 1 west 0 east 1 east 0} {
    set y [expr {$queue_low + $level * ($queue_height + 2.16)}]
    if {$column eq "west"} {
        place_block $inst [expr {$centre - $merge_half - $queue_width}] $y MY
    } else {
        place_block $inst [expr {$centre + $merge_half}] $y R0
    }
    snap_to_tracks $inst
}

# Burst tables at the west and east ends of the north edge, pin edges facing the centre
set table_master [[ord::get_db] findMaster fakeram_256x128]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set table_y [expr {[$core_box yMax] / double($dbu) - $table_height}]
lassign [instances_of fakeram_256x128] west_table east_table
place_block $west_table $margin $table_y MY
place_block $east_table [expr {$margin + $core_width - $table_width}] $table_y R0
snap_to_tracks $west_table
snap_to_tracks $east_table

# Lane pins on the south edge above their partition, everything else on the north edge, core_clk at the centre
set x $margin
foreach inst $channels {
    set channel [string index [$inst getName] end]
    set low [expr {$x + 1.0}]
    set high [expr {$x + $partition_width - 1.0}]
    set_io_pin_constraint -region bottom:$low-$high -pin_names [lmap port [get_ports ch${channel}_lane*] {get_full_name $port}]
    set x [expr {$x + $step}]
}
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary
set north [lmap port [get_ports {res_* trigger axi_* irq cfg_clk_out rst_n scan_*}] {get_full_name $port}]
set_io_pin_constraint -region top:[expr {$margin + $table_width + 2}]-[expr {$die_width - $margin - $table_width - 2}] -pin_names $north
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

# Remove the rows of the channels between partitions, which carry wires only, then add well taps and end caps
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 8.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0

# Fix the clock muxes and the cfg_clk divider in the top rows under the core_clk pin, so that both trees start
# at the clock entry. The placer weighs no clock net, and left them 190 um from the pin.
set clock_cells {
    u_clock_reset.u_core_clock_mux.u_select_inv u_clock_reset.u_core_clock_mux.u_clock_mux
    u_clock_reset.cfg_divider_q_reg u_clock_reset.u_cfg_clock_mux.u_select_inv u_clock_reset.u_cfg_clock_mux.u_clock_mux
}
set cfg_mux_input [[[$block findInst u_clock_reset.u_cfg_clock_mux.u_clock_mux] findITerm A1] getNet]
set divider_inverter [[$cfg_mux_input getFirstOutput] getInst]
$divider_inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
lappend clock_cells [$divider_inverter getName]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row [lindex $rows 0 1]
set x [expr {[micron $centre] - 8 * [micron 0.216]}]
set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site_width * $site_width}]
foreach name $clock_cells {
    set inst [$block findInst $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    puts "floorplan: $name at [expr {$x / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}]"
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
}

write_db $build/2_floorplan.odb
report_design_area
