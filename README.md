# Vestry-TIE

Vestry-TIE is the memory-bus timing-analysis engine of a four-channel oscilloscope ASIC. It takes
edge records from four front-end channels on two 32-bit lanes each, deskews and checks them, merges
them in time order at two records per core cycle, classifies DDR read and write bursts by the strobe
preamble, measures DQ-to-DQS skew and burst-relative TIE, raises a trigger and keeps burst summaries
for software. It is an ASAP7 hard macro at 1.125 GHz in two levels: the channel partition
`vtie_channel`, placed four times, and the top `vtie_top` with six SRAMs.

![Floorplan of the routed top: partitions, SRAMs, the top's cells by RTL unit and the pin groups](runs/vtie_top_floorplan.png)

The picture is drawn by `scripts/floorplan_picture.py` (`make runs/vtie_top_floorplan.png`) from the
routed top of top-route-9.

## Status

The block is **not signed off**. The partition `vtie_channel` gives SIGNOFF PASS (channel-signoff-10,
flow and RTL of commit 3e624b1), at 57.4% utilization. The top `vtie_top` was rebuilt from placement on
the same RTL (top-route-9), now on the routed partition's views from placement on, and with the clock
delay for setup held below each clock's latest register. Its sign-off (top-signoff-14) passes 29 checks,
among them setup (+3.8 ps at SS) and hold (+2.2 ps) in both modes at every corner, DRC, LVS and IR drop,
and gives SIGNOFF OPEN on one item: the clock slew at TT is 61.2 ps against 60 ps at one register, which
the tree builder left on a branch net 79 um from its buffer. The clock-tree stage now moves such
registers onto a leaf, and that fix waits for the next top build. The project's own checks pass on this
build: flat timing across both levels (setup +3.8 ps, hold +2.4 ps, `scan_clk` skew 82.3 ps at SS), the
Gray buses, the cell report, the scan flush and the four-state run. `make signoff` from a clean
checkout has not been run yet. A build from an empty folder found that the top's synthesis could run
before the partition's views, and that the partition built anew misses the data slew limit (346 ps
against 320 ps at FF, channel-signoff-11, and 325 ps with a wider repair margin, channel-signoff-12),
so the partition of channel-signoff-10 is not the one that the committed flow builds. With both faults
fixed in the flow (the partition's slew repair now keeps a margin of 30%), the partition built from an
empty folder gives SIGNOFF PASS (channel-signoff-13, setup +19.1 ps, hold +0.3 ps); the top of that build
had not been routed at the end of this work. The run record `runs/top-route-9.rst` gives the causes and figures.
`make handoff` builds every view of the block and checks them as an integrator reads them; timed through
those views, `scan_out` misses setup in functional mode by up to 41.8 ps at SS, where the top's own
sign-off passes, and the integration notes give what was traced.

The revision behind these runs, each change with its reason in the specification and in
`doc/design_review.rst`: the shift clock enters each partition through `core_clk` (no partition
`scan_clk` port), the lane and `cfg_clk` muxes are tapped off the core clock and balanced by the
clock-tree stages, the outlines are resized to the die-area ceilings (partition 80.16 x 64.80 um, top
350.64 x 175.32 um), review cases R7, R8 and R9 are fixed in the RTL and the reference model, and the
routed top is mended by a shift-mode hold ECO and by threshold-voltage swaps in the final stage. The
gating of the merge's last key and the measure unit's burst fields was taken back, because the flat
mapping that came with it placed about 88 ps worse (record of top-route-7). Figures marked *previous
design* come from commit 86d4b38.

## Targets and results

Each figure names the run that made it; the runs are recorded in [runs/index.rst](runs/index.rst).
Bench figures come from `signoff run --only bench` on the RTL. Slack is at the slow corner (SS, 0.63 V,
100 C, 5% derates) for setup and at the worst corner and mode for hold.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Partition timing, core_clk 888.9 ps | met | met in both modes at every corner: setup +19.0 ps (SS), hold +1.0 ps (shift, FF) | channel-signoff-10 |
| Partition DRC, LVS, routing, static IR drop (1.5%) | clean, 1.5% | all passed, IR drop 0.10% | channel-signoff-10 |
| Partition die area | at most 5,200 um2 | 5,194.4 um2 | channel-signoff-10 |
| Partition utilization | 56% to 58% | 57.4% (own cell report, taps included) | channel-signoff-10 |
| Partition cells (estimate) | 22,000 | 14,626 synthesized at `LANE_FIFO_DEPTH` = 48, the largest allowed; 16,660 placed | channel-signoff-10 |
| Top timing, core_clk 888.9 ps | met | met in both modes at every corner: setup +3.8 ps at SS (+51.3 ps at TT, +76.3 ps at FF), hold worst +2.2 ps (shift, FF) | top-signoff-14 |
| Top DRC, LVS, routing, static IR drop (1.5%) | clean, 1.5% | all passed, IR drop 0.83% | top-signoff-14 |
| Top clock slew | 60 ps at TT | 61.2 ps at one register clock pin (missed; the fix is in the clock-tree stage, not yet built) | top-signoff-14 |
| Top die area | at most 61,600 um2 | 61,474 um2 (350.64 x 175.32 um) | top-signoff-14 |
| Top utilization | 51% to 53% | 52.9% (cells, SRAMs and partition outlines over the core, own cell report) | cell report on top-route-9 |
| Top cells (estimate) | 18,000 | 43,016 synthesized, 53,933 of its own after routing | top-signoff-14 |
| Channels between partitions | 4 to 12 um | 8.83 um | top-route-8 |
| Insertion delay (core_clk, cfg_clk) | 590 ps, 710 ps | flat: core_clk latest 533.1 ps, cfg_clk latest 499.6 ps, lane clocks at most 234.0 ps (SS) | flat timing on top-route-9 |
| Skew in each domain, scan_clk included | 100 ps | flat: core_clk 82.3 ps, cfg_clk 48.7 ps, lane clocks at most 24.1 ps, scan_clk 82.3 ps at SS and 50.5 ps at FF | flat timing on top-route-9 |
| cfg_clk_out against the AXI registers' mean | 30 ps | flat: +25.9 ps at SS, +3.1 ps at FF | flat timing on top-route-9 |
| SLVT share | 28% | 1.2% in the partition, 10.6% of the top's own cells, 5.4% over the block | cell report on top-route-9 |
| Gray pointer buses | 600 ps, 120 ps of skew | flat: at most 148.4 ps and 64.0 ps over all 16 buses at SS and FF | flat timing on top-route-9 |
| Merge throughput | 2,000 records per 1,000 cycles | 2,000 | bench run merge |
| Trigger latency | at most 6 core cycles | 6 | bench run trigger |
| Records dropped at +/-300 ppm, 8 words of skew | 0 | 0 | bench run workload |
| Coverage, lines and branches | 90% | top 99.8% and 99.8%, partition 100% and 100% | top-signoff-14, channel-signoff-10 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; partition 30 of 30 and 17 of 20 (survivors in runs/mutants.rst) | mutation check, top-signoff-14 and channel-signoff-10 |
| Scan chains flushed on both final netlists | pass | 12 chains pass | scan flush on top-route-9 |

The figures come from the databases built on the RTL of commit 3e624b1, the partition on the flow of commit
f53e204 and the top on the flow of commit 74f50de.

Open items, each with its figure, are listed in `signoff/pending`.

## Release

Release 1.0 is not made: it needs SIGNOFF PASS at both levels on one commit, and the hand-off views
(`make handoff`) built from that commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | Python reference model and its own cases |
| `tb/`, `tests/` | self-checking testbench, its case generator and generated cases, fault scripts |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings for OpenROAD-flow-scripts, and the Tcl stages: floorplan, power grid, placement with scan stitching, clock trees, routing, hold and slew ECO by threshold-voltage swaps, final database, GDS, timing views merged over both modes |
| `scripts/` | own checks (floorplan and scan, flat timing with clocks and Gray buses, cell shares, scan shift, four-state reset run) and the landing checks |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |

## Tools

The build needs the tools of the ASAP7 design machine: OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator, KLayout and Python 3.11.
Sign-off is the machine's `signoff` command (version 1.6d or later), which the project requires and
does not ship.

## Building and testing

Make `build/` a link to a scratch folder if you want results kept outside the checkout, then:

```
make place        # both levels through placement, each stage rerun only when its inputs change
make layout       # both levels to GDS, with the partition's hand-off views
make eco-top      # shift-mode hold ECO by delay cells on the routed top, which the top's final stage reads
make handoff      # hand-off views of the block and the integrator's check
make signoff      # the whole sign-off run of each level, then the project's own checks
make model        # reference model on its own cases
make bench        # the testbench through the sign-off command
make check        # what every landing must pass (the test command of CI, run by .ci/run)
```

The sign-off command checks each level alone; the top reads the partition through its Liberty views.
Each view merges the partition's functional and shift-mode views of one corner, with every arc
conditioned on `scan_mode`, because the partition's lane clock muxes select the core clock in shift
mode behind its pins and the command takes one view per corner for both modes
(`build/vtie_channel/handoff/merged`). The top's flow reads the same views from its placement on, and
only its floorplan and grid read the views of the partition's clock-tree database
(`build/vtie_channel/views/merged`), so that `make check` reaches the top's floorplan without routing
the partition.
The project's own scripts cover what it does not: `scripts/flat_timing.py` times the top with the four
partitions flat and reports insertion delay and skew per domain across levels, the `cfg_clk_out` offset
and every Gray pointer bus; `scripts/cell_report.py` gives the SLVT share and utilization by the
plan's definition, and fails when a level's utilization leaves the window of the floorplan computation
(it fails on the revised partition, 58.4%), with cells by kind and stage on request (`--stages`); `scripts/scan_flush.py` shifts a pattern through every chain of the gate-level
netlists; `scripts/four_state.py` checks in Icarus that no control output is unknown after a reset.
Each was seen to fail on a bad input. Their fault entries are in the top's configuration: the four-state
run's passes in sign-off; those of the flat clock and Gray bus reports, the cell report and the scan shift
simulation were seen to fail by hand on the partition's final netlist, and pass in sign-off's faults
check (top-faults-1, runs/top-route-4.rst). The flat timing of both levels
also covers what the views leave out, the paths inside the partitions (see `signoff/pending`).
`scripts/power_report.tcl` breaks a level's power down by group (runs/top-cells-power.rst), and
`scripts/check_handoff.tcl` reads every hand-off view as an integrator would.

`make check` runs the reference model, the bench, coverage and mutants through `signoff run --only`, the four-state reset run, the
partition flow through placement, the floorplan and scan check on both levels and `signoff run
--early` on both levels, and ends with a line `N passed, N failed`.
