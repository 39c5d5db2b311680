# Top level, scan shift mode

source /opt/signoff/sdc.tcl

# The shift clock reaches every flop through the core clock mux, the partitions through their core_clk pins
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# Shift mode selects scan_clk at every clock mux
set_case_analysis 1 [get_ports scan_mode]
# Shift mode makes every scan flop capture SI
set_case_analysis 1 [get_ports scan_en]

# The PHY's recovered lane clocks keep running in this mode, and each partition deselects them at its lane muxes,
# so they clock no register here. They are declared so that the partitions' lane clock pins, which the partition
# views mark as clock pins, carry a clock in this mode as well.
foreach channel {0 1 2 3} {
    foreach lane {0 1} {
        create_clock -name ch${channel}_lane${lane}_clk -period 1999.4 [get_ports ch${channel}_lane${lane}_clk]
    }
}
set_clock_uncertainty -setup 60 [get_clocks ch*_lane*_clk]
set_clock_uncertainty -hold 10 [get_clocks ch*_lane*_clk]

# The forwarded clock carries scan_clk in this mode, as it carries cfg_clk in functional mode: a clock on its
# port, so that it is not timed as data against the mean scan_clk arrival
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
    [get_ports cfg_clk_out]

# A scan flop captures D only while scan_en is low, and scan_en is held high here, so no D pin of a scan
# flop captures in this mode. The scan shift simulation shows every chain shifting exactly with scan_en
# high. Hold repair on these paths padded the block reset's way into its synchronizer by 208 ps, which
# broke that input's functional bound.
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Every other port against scan_clk, 2 ns in and out
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
