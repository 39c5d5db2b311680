include = "signoff/vtie_top_eco.limits.toml"
design = "designs/vtie_top_eco.json"
patience = 4

# core_clk and the divided cfg_clk have a fixed phase
related_clocks = [["core_clk", "cfg_clk", "cfg_clk_out"]]

[files]
synth = "build/vtie_top/1_synth.v"
odb = "build/eco/build/vtie_top/6_final.odb"
gds = "build/eco/build/vtie_top/6_final.gds"

# The top's own database is the frozen design's, copied beside the patched partition; only the partition changed
[frozen]
start = "build/vtie_top/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the functional ECO changes the partition only, so the top is signed off on its frozen database with the patched partition's views"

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

# The routed partition's hand-off views, whose arcs each hold in one mode, chosen by scan_mode; the views of its
# clock-tree database, merged the same way, serve an early run
[vars]
views = "handoff/merged"

[[macro]]
name = "vtie_channel"
lef = "build/eco/build/vtie_channel/$views/vtie_channel.lef"
gds = "build/eco/build/vtie_channel/6_final.gds"
lib = { slow = "build/eco/build/vtie_channel/$views/vtie_channel_slow.lib", typical = "build/eco/build/vtie_channel/$views/vtie_channel_typical.lib", fast = "build/eco/build/vtie_channel/$views/vtie_channel_fast.lib" }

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
hold = { scan_en = 0, scan_mode = 0, "u_channel*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added after placement, and the partitions' scan inputs, tied low in the RTL, are joined into the top's chains, which carry nothing while scan_en is low"

[[crossing]]
scheme = "other"
from = ["ch*_lane*_rst_n"]
to = ["u_channel*.lane*_rst_n"]
modes = ["func"]
reason = "each PHY lane reset passes straight to its partition, whose lane and core domains synchronize it; the partition's own sign-off run checks those synchronizers"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low bit of each response is 0, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["res_data[31]"]
reason = "bit 31 of a word's first result is 1, as the interface specifies (only the second half of a word may be null); the result FIFO, skid and output registers load only words, so synthesis ties the bit to 1, and res_data is defined only while res_valid is high"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, and the interface specifies that address bits 1 and 0 are ignored"

[[retimed]]
registers = ["u_result_port.storage*[31]"]
reason = "bit 31 of every result word is written as 1, so synthesis replaces that bit of the result FIFO's entries by a constant; the register-by-register proof cannot see that an entry is read only after it is written"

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
needs = ["build/vtie_top/4_place.odb"]

# The four-state run must see the cfg_clk divider held through the whole reset
[[fault]]
patch = "tests/faults/divider_reset.patch"
build = "bash eco/prepare.sh"
command = "python3 build/eco/scripts/four_state.py"
says = "FAIL  axi_awready"

# The flat clock report must see one partition flop clocked through a chain of buffers
[[fault]]
name = "late_partition_flop_clock"
build = "python3 tests/faults/sta_edit_netlist.py build/eco/build/vtie_channel/6_final.v detour u_lane0_buffer.gen_read_pointer_sync[3].u_read_pointer_sync.q_reg CLK 12"
command = "python3 scripts/flat_timing.py --runs slow-func --checks clocks --top-netlist build/vtie_top/6_final.v --top-spef build/vtie_top/6_final.spef --channel-netlist build/eco/build/vtie_channel/6_final.v --channel-spef build/eco/build/vtie_channel/6_final.spef --out build/flat_fault"
says = "FAIL  clock ch0_lane0_clk at slow-func"
needs = ["build/eco/build/vtie_channel/6_final.v", "build/eco/build/vtie_channel/6_final.spef", "build/vtie_top/6_final.v", "build/vtie_top/6_final.spef"]

# The flat Gray bus report must see one pointer bit detoured on its way into its synchronizer
[[fault]]
name = "slow_gray_pointer_bit"
build = "python3 tests/faults/sta_edit_netlist.py build/eco/build/vtie_channel/6_final.v detour u_lane0_buffer.gen_read_pointer_sync[3].u_read_pointer_sync.stage_q[0]_reg D 20"
command = "python3 scripts/flat_timing.py --runs slow-func --checks gray --top-netlist build/vtie_top/6_final.v --top-spef build/vtie_top/6_final.spef --channel-netlist build/eco/build/vtie_channel/6_final.v --channel-spef build/eco/build/vtie_channel/6_final.spef --out build/flat_fault"
says = "FAIL  Gray bus u_channel0/u_lane0_buffer.read_pointer at slow-func"
needs = ["build/eco/build/vtie_channel/6_final.v", "build/eco/build/vtie_channel/6_final.spef", "build/vtie_top/6_final.v", "build/vtie_top/6_final.spef"]

# The cell report must see the partition's logic moved to SLVT
[[fault]]
name = "partition_all_slvt"
build = "openroad -python -no_splash -exit tests/faults/cell_slvt_swap.py build/eco/build/vtie_channel/6_final.odb"
command = "openroad -python -no_splash -exit scripts/cell_report.py --top build/vtie_top/6_final.odb --channel build/eco/build/vtie_channel/6_final.odb"
says = "FAIL  SLVT share"
needs = ["build/eco/build/vtie_channel/6_final.odb", "build/vtie_top/6_final.odb"]

# The scan shift simulation must see one partition flop that captures its functional input in shift mode
[[fault]]
name = "partition_flop_out_of_shift"
build = "python3 tests/faults/sta_edit_netlist.py build/eco/build/vtie_channel/6_final.v tie u_lane0_buffer.gen_read_pointer_sync[3].u_read_pointer_sync.q_reg SE 0"
command = "python3 scripts/scan_flush.py build/eco/build/vtie_channel/6_final.v build/vtie_top/6_final.v --build build/scan_flush_fault"
says = "FAIL  partition chain"
needs = ["build/eco/build/vtie_channel/6_final.v", "build/vtie_top/6_final.v"]
