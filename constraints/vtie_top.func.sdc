# Top level, functional mode

source /opt/signoff/sdc.tcl

# Core clock and the divided configuration clock, created on the cfg clock mux after the divider
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set cfg_root [get_pins u_clock_reset.u_cfg_clock_mux.u_clock_mux/Y]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_root

# The forwarded clock shares the cfg_clk net, and the tree builder refuses a second clock there (CTS-0114),
# so it is created only once the tree is built
set forwarded [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$forwarded} {
    create_generated_clock -name cfg_clk_out -source $cfg_root -divide_by 1 [get_ports cfg_clk_out]
    set_clock_uncertainty -setup 55 [get_clocks cfg_clk_out]
}

# Eight recovered lane clocks
foreach channel {0 1 2 3} {
    foreach lane {0 1} {
        create_clock -name ch${channel}_lane${lane}_clk -period 1999.4 [get_ports ch${channel}_lane${lane}_clk]
    }
}

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 55 [get_clocks cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks ch*_lane*_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode passes the functional clock at every clock mux
set_case_analysis 0 [get_ports scan_mode]
# The cfg_clk mux's test input hangs on the core clock mux output. scan_mode at 0 deselects it, but the AO22
# cell's arcs carry no condition, so case analysis leaves core_clk passing on to the cfg_clk registers: cut
# that arc.
set_disable_timing -from B1 -to Y [get_cells u_clock_reset.u_cfg_clock_mux.u_clock_mux]
# Functional mode makes every scan flop capture D
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low in functional mode. The lock-up latches where the partitions' chains join the top's
# chains take it from its port, and would otherwise have clock pins that switch without a clock here. The
# clock-tree stage frees it while it measures scan_clk's arrivals as data (its input delay below).
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads of the neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation; the SRAMs have only a typical view, so they get twice the margin
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Lane words, valid 900 ps after their lane clock
foreach channel {0 1 2 3} {
    foreach lane {0 1} {
        set outside [at_mean_arrival ch${channel}_lane${lane}_clk]
        set ports [get_ports [list ch${channel}_lane${lane}_data* ch${channel}_lane${lane}_ctrl]]
        set_input_delay {*}$outside -max 900 $ports
        set_input_delay {*}$outside -min 0 $ports
    }
}

# Result stream and trigger
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 445 [get_ports {res_valid res_data* trigger}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data* trigger}]
set_input_delay {*}$outside -max 490 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# AXI4-Lite and its interrupt, counted from the mean cfg_clk arrival at the AXI registers
set outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq}]
set_input_delay {*}$outside -max 710 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 710 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# The forwarded clock must leave within 30 ps of the mean cfg_clk arrival at the AXI registers; the timer
# sees no data path to it, so the project's clock script measures that offset
set_output_delay {*}$outside -max -30 [get_ports cfg_clk_out]
set_output_delay {*}$outside -min 30 [get_ports cfg_clk_out]

# Scan ports shift only in shift mode; here scan_clk is held low and blocked at every clock mux
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 700 [get_ports {scan_clk scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_clk scan_in*}]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# A scan flop captures SI only while scan_en is high, and scan_en is held low in this mode; chains never leave
# their clock domain, and the equivalence proof with scan_en held low shows that SI reaches no output here
set_false_path -to [get_pins -hierarchical */SI]

# The block reset has no fixed phase: bound the wire into the first synchronizer stage, no hold
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Lane resets pass to the partitions, whose synchronizers absorb any arrival: bound, no hold
foreach channel {0 1 2 3} {
    foreach lane {0 1} {
        set_input_delay 0 -clock ch${channel}_lane${lane}_clk [get_ports ch${channel}_lane${lane}_rst_n]
    }
}
set_max_delay 600 -ignore_clock_latency -from [get_ports ch*_lane*_rst_n]
set_false_path -hold -from [get_ports ch*_lane*_rst_n]
