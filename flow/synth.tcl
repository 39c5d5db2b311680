# Synthesis script for both levels

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map adders to prefix logic, since ripple carries cannot make 56-bit compares in one cycle
set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# Flatten and run the generic passes
synth -flatten -run :fine {*}$::env(SYNTH_ARGS) {*}$adder_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) {*}$adder_map
chformal -remove
delete t:\$print
opt -purge

# Name every register after the signal it drives, for equivalence and constraints
yosys rename -wire -suffix _reg t:*DFF*

# Gate the clock of each register group that shares an enable; the test enable is joined to scan_en after placement.
# The merge's head keys at the top load on nearly every cycle, and their load decision is the merge's critical
# path, so they stay ungated: a gate there saves little power, and its enable check lost 175 ps to the gated tree.
if {$::env(DESIGN_NAME) eq "vtie_top"} {
    dffunmap -ce-only c:head_key0* c:head_key1*
}
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map the logic for delay at the slow corner
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
