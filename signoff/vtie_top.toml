include = "signoff/vtie_top.limits.toml"
design = "design.json"
patience = 4

# core_clk and the divided cfg_clk have a fixed phase
related_clocks = [["core_clk", "cfg_clk", "cfg_clk_out"]]

[files]
synth = "build/vtie_top/1_synth.v"
odb = "build/vtie_top/6_final.odb"
gds = "build/vtie_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtie_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtie_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The routed partition's hand-off views; the early views of its clock-tree database serve an early run
[vars]
views = "handoff"

[[macro]]
name = "vtie_channel"
lef = "build/vtie_channel/$views/vtie_channel.lef"
gds = "build/vtie_channel/6_final.gds"
lib = { slow = "build/vtie_channel/$views/vtie_channel_slow.lib", typical = "build/vtie_channel/$views/vtie_channel_typical.lib", fast = "build/vtie_channel/$views/vtie_channel_fast.lib" }

# Scan ports in functional mode, where they carry nothing
[[timing.port]]
name = ["scan_clk", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset arrives without a fixed phase and is synchronized to core_clk"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock domain to the next"

# The floorplan check must see a queue SRAM turned away from the merge
[[fault]]
name = "queue_turned_away"
build = "openroad -no_splash -exit tests/faults/turn_queue.tcl"
command = "openroad -python -no_splash -exit scripts/check_floorplan.py vtie_top build/vtie_top/4_place.odb"
says = "FAIL  queue orientations"

# The four-state run must see the cfg_clk divider held through the whole reset
[[fault]]
patch = "tests/faults/divider_reset.patch"
command = "python3 scripts/four_state.py"
says = "FAIL  axi_awready"
