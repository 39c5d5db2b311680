# Vestry-TIE channel partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                    # ceiling: twice the 22,000-cell estimate

[limits]
ir_drop_pct = 1.5                # half of the 3% static IR budget; the top holds the other half

[routing]
top_layer = "M5"                 # partitions route on M1 to M5
top_supply_layer = "M5"          # M6 and above belong to the top

[timing]
max_delay_ns = 0.6               # Gray pointer buses and other bounded crossings

# core_clk 1.125 GHz; setup uncertainty 27 ps, hold 10 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.027]

# lane clocks 500 MHz +300 ppm; setup uncertainty 60 ps
[[timing.clock]]
name = ["lane0_clk", "lane1_clk"]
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

# outline fixed at RTL freeze: routed cells at most 58% of the core
[[goal]]
figure = "die_area_um2"
max = 5200
