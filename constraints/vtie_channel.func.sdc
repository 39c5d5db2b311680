# Channel partition, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name lane0_clk -period 1999.4 [get_ports lane0_clk]
create_clock -name lane1_clk -period 1999.4 [get_ports lane1_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {lane0_clk lane1_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode passes the functional clock at every clock mux
set_case_analysis 0 [get_ports scan_mode]
# The lane muxes' test inputs hang on the core clock net. scan_mode at 0 deselects them, but the AO22 cell's
# arcs carry no condition, so case analysis leaves core_clk passing on to the lane registers: cut that arc.
set_disable_timing -from B1 -to Y [get_cells {u_lane0_clock_mux.u_clock_mux u_lane1_clock_mux.u_clock_mux}]
# Functional mode makes every scan flop capture D
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the top; the timing views leave the driver out, because the top times its own
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Lane words, valid 900 ps after the lane clock at the top's pins, plus 30 ps of top wiring. The lane clock
# reaches the top's pins without a tree, and a word can change right after its edge, so both budgets count
# from the clock at the pin; hold into the lane trees is then repaired here, not at the top.
foreach lane {0 1} {
    set ports [get_ports [list lane${lane}_data* lane${lane}_ctrl]]
    set_input_delay -clock lane${lane}_clk -max 930 $ports
    set_input_delay -clock lane${lane}_clk -min 0 $ports
}

# Block reset and configuration from registers of the top; both are registered at the pins, so the top keeps 600 ps
# and the partition has room for the hold buffers that the window between its setup and hold needs. The top had at
# least 178 ps of setup slack on these paths (top-signoff-7), and the core tree's root delay costs the partition
# about 13 ps of that window in derates.
set outside [at_mean_arrival core_clk]
set ports [get_ports {rst_n cfg_*}]
set_input_delay {*}$outside -max 600 $ports
set_input_delay {*}$outside -min 0 $ports

# Record bus and status into registers of the top, which keeps 600 ps for wiring and setup
set ports [get_ports {rec_* stat_*}]
set_output_delay {*}$outside -max 600 $ports
set_output_delay {*}$outside -min 0 $ports

# Each chain stays in one clock domain: chain 0 in lane 0, chain 1 in lane 1, chains 2 and 3 in the core
foreach {chain clock} {0 lane0_clk 1 lane1_clk 2 core_clk 3 core_clk} {
    set chain_clock [at_mean_arrival $clock]
    set_input_delay {*}$chain_clock -max 600 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max 600 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# A scan flop captures SI only while scan_en is high, and scan_en is held low in this mode; chains never leave
# their clock domain, and the equivalence proof with scan_en held low shows that SI reaches no output here
set_false_path -to [get_pins -hierarchical */SI]

# Lane resets come from the PHY without a fixed phase: bound the wire into the first synchronizer stage
set_input_delay 0 -clock lane0_clk [get_ports lane0_rst_n]
set_input_delay 0 -clock lane1_clk [get_ports lane1_rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports {lane0_rst_n lane1_rst_n}]
# Their hold is not meaningful, because the synchronizers absorb any arrival
set_false_path -hold -from [get_ports {lane0_rst_n lane1_rst_n}]

# The block reset crosses into each lane domain through a synchronizer: bound it, no hold
set block_sync [get_cells {*block_reset_sync.u_sync.stage_q*}]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $block_sync
set_false_path -hold -from [get_clocks core_clk] -to $block_sync

# Gray pointer buses between the lane and core domains: each bit synchronized, bounded to 600 ps, no hold
foreach lane {0 1} {
    set write_sync [get_cells [list u_lane${lane}_buffer.gen_write_pointer_sync*stage_q*]]
    set read_sync [get_cells [list u_lane${lane}_buffer.gen_read_pointer_sync*stage_q*]]
    set_max_delay 600 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to $write_sync
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to $write_sync
    set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $read_sync
    set_false_path -hold -from [get_clocks core_clk] -to $read_sync

    # Buffer words are read at least two core cycles after their Gray pointer is seen: bound, no hold
    set storage [get_cells [list u_lane${lane}_buffer.storage*]]
    set_max_delay 600 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
    set_false_path -hold -from $storage -to [get_clocks core_clk]
}
