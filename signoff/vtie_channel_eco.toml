include = "signoff/vtie_channel_eco.limits.toml"
design = "designs/vtie_channel_eco.json"

[files]
synth = "build/eco/build/vtie_channel/1_synth.v"
odb = "build/eco/build/vtie_channel/6_final.odb"
gds = "build/eco/build/vtie_channel/6_final.gds"

# The functional ECO starts from the routed partition of the frozen design and keeps its boundary and clock tree
[frozen]
start = "build/vtie_channel/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_deskew.restart*"]
reason = "the four flops of the two lanes' restart states are new sinks of the core clock tree, scan flops stitched into an existing chain"

[[mode]]
name = "func"
sdc = ["constraints/vtie_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtie_channel.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Lane resets and their synchronizers
[[crossing]]
scheme = "reset"
from = ["lane0_rst_n", "lane1_rst_n"]
modes = ["func"]
reason = "the PHY's lane resets arrive without a fixed phase and each domain synchronizes them"

# The block reset into each lane domain's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["block_rst_n_reg"]
modes = ["func"]
reason = "the registered block reset clears each lane domain through that domain's own synchronizer"

# Gray pointers and the words they release
[[crossing]]
scheme = "synchroniser"
from = ["u_lane0_buffer.*pointer_sync*", "u_lane1_buffer.*pointer_sync*"]
reason = "each Gray pointer bit has its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane0_buffer.storage*", "u_lane1_buffer.storage*"]
reason = "a buffer word is read only after the synchronized write pointer shows it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added after placement"

[[allow]]
what = "constant_output"
names = ["rec_data[57]", "rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]"]
reason = "reserved bits of the record bus, driven 0 as the interface specifies"

# Port budgets of the partition, derived from the top's budgets and the floorplan in the specification
# The lane words count from the lane clock at the pin, which the top feeds without a tree
[[timing.port]]
name = ["lane*_data*", "lane*_ctrl"]
modes = ["func"]
input_ns = [0.0, 0.93]
against = "pin"

[[timing.port]]
name = ["rst_n", "cfg_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["rec_*", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The patch must stop when resynthesis changes a register that the list does not name
[[fault]]
name = "deskew_left_off_the_list"
build = "sed -i /^u_deskew/d eco/expected_changes.txt"
command = "python3 eco/patch_netlist.py build/vtie_channel/1_synth.v build/eco/build/vtie_channel/1_synth.v --expected eco/expected_changes.txt --tcl build/eco/fault_edits.tcl"
says = "endpoints changed beyond the list"
needs = ["build/vtie_channel/1_synth.v", "build/eco/build/vtie_channel/1_synth.v"]
