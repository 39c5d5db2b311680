# Vestry-TIE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000                    # ceiling: twice the 18,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                # half of the 3% static IR budget; each channel partition holds the other half

[routing]
top_layer = "M7"                 # the top routes on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

[power]
macro_mw.fakeregfile_128x64 = 1.5   # edge queue, 128x64 two-port
macro_mw.fakeram_256x128 = 2.5      # burst table, 256x128

[timing]
max_delay_ns = 0.6               # Gray pointer buses and other bounded crossings

# core_clk 1.125 GHz; setup uncertainty 27 ps, hold 10 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.027]

# cfg_clk, core_clk divided by two on the block
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.055]

# cfg_clk forwarded to the AXI4-Lite master
[[timing.clock]]
name = ["cfg_clk_out"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.055]

# eight lane clocks 500 MHz +300 ppm
[[timing.clock]]
name = ["ch*_lane*_clk"]
modes = ["func"]
period_ns = 1.9994
uncertainty_ns = [0.010, 0.060]

# scan shift clock 100 MHz from the test pin
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# any other clock that captures: the largest uncertainty of the block
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.060]

# lane data and control words, valid 900 ps after their lane clock
[[timing.port]]
name = ["ch*_lane*_data*", "ch*_lane*_ctrl"]
modes = ["func"]
input_ns = [0.0, 0.9]

# result stream and trigger on core_clk
[[timing.port]]
name = ["res_valid", "res_data*", "trigger"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 0.49]

# AXI4-Lite and its interrupt on cfg_clk
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.71]
output_ns = [0.0, 0.71]

# scan shift: every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_merge_records_per_kcycle"   # FIGURE merge_records_per_kcycle, every queue backlogged
min = 2000

[[goal]]
figure = "bench_trigger_latency_cycles"     # FIGURE trigger_latency_cycles, worst over the trigger run
max = 6

[[goal]]
figure = "bench_records_dropped"            # FIGURE records_dropped, full-load run with lanes at +/-300 ppm and 8 words of skew
max = 0

# outline fixed at RTL freeze: 53% with the partition outlines and SRAMs counted as used, in a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 61600
