# Channel partition, scan shift mode

source /opt/signoff/sdc.tcl

# The top drives the shift clock onto core_clk, and the lane muxes pass it on to the lane domains
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# Shift mode selects the core clock at both lane clock muxes
set_case_analysis 1 [get_ports scan_mode]
# Shift mode makes every scan flop capture SI
set_case_analysis 1 [get_ports scan_en]

# A scan flop captures D only while scan_en is low, and scan_en is held high here, so no D pin of a scan
# flop captures in this mode. The scan shift simulation of the partition's final netlist shows its four chains
# shifting exactly with scan_en high. Shift-mode hold repair had put 890 buffers into the partition, on these
# paths and on the chains (channel-signoff-4), which took its utilization past the plan's.
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every other port against scan_clk, 2 ns in and out
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
