# Vestry-TIE

Vestry-TIE is the memory-bus timing-analysis engine of a four-channel oscilloscope ASIC. It takes
edge records from four front-end channels on two 32-bit lanes each, deskews and checks them, merges
them in time order at two records per core cycle, classifies DDR read and write bursts by the strobe
preamble, measures DQ-to-DQS skew and burst-relative TIE, raises a trigger and keeps burst summaries
for software. It is an ASAP7 hard macro at 1.125 GHz in two levels: the channel partition
`vtie_channel`, placed four times, and the top `vtie_top` with six SRAMs.

![Floorplan of the routed top: partitions, SRAMs, the top's cells by RTL unit and the pin groups](runs/vtie_top_floorplan.png)

The picture is drawn by `scripts/floorplan_picture.py` (`make runs/vtie_top_floorplan.png`) from the
routed top of top-route-10.

## Status

The block is **signed off** at both levels on commit 7e0b3d5. On a clone whose `build/` started
empty, `make signoff` gives SIGNOFF PASS for the partition `vtie_channel` (channel-signoff-14: setup
+19.1 ps, hold +0.3 ps, 57.4% utilization) and for the top `vtie_top` (top-signoff-17: setup +2.0 ps
at SS, +56.2 ps at TT and +83.1 ps at FF, hold worst +1.8 ps in shift mode at FF, clock slew 44.7 ps,
DRC, LVS and routing clean, IR drop 0.83%), and the project's own checks pass: flat timing across both levels (setup +2.0 ps, hold +4.7 ps, shift hold +1.8 ps, `scan_clk` skew 90.1 ps at SS), the Gray buses, the cell report, the scan flush and the four-state run. The kit's SRAMs
have only a typical view, which every corner loads with ±10% derates, so at every corner the setup and
hold figures of the paths at the SRAM pins are estimates. That build
ran from synthesis of both levels to GDS in sittings that each resumed from the first stage whose inputs
had changed, since every stage is keyed by the content of its inputs; each stage's inputs are those of
7e0b3d5. Its top is top-route-10. The top's setup closes only after the final stage's ECO: setup repair
on global-route parasitics stopped at -22.1 ps on the merge loop, whose cells are SLVT already, and the
final stage now moves whole clock leaves by threshold-voltage swaps (53 leaves) before it swaps logic
cells and scan flops (76 cells), which took the extracted top from -16.9 ps to +2.0 ps. The loop holds
by 2.0 ps, so a rebuild that places it worse can miss again. The run record `runs/top-route-10.rst` gives
the causes, the three sign-off runs on this top and the fixes between them. `make handoff` builds every
view of the block and checks it as an integrator reads it: on the signed-off build every view was read
and the check passed, and timed through the views only six scan outputs miss setup in functional mode at
SS, by up to 33.6 ps, where the top's own sign-off passes (the integration notes give the trace).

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
| Partition timing, core_clk 888.9 ps | met | met in both modes at every corner: setup +19.1 ps (SS), hold +0.3 ps | channel-signoff-14 |
| Partition DRC, LVS, routing, static IR drop (1.5%) | clean, 1.5% | all passed, IR drop 0.10% | channel-signoff-14 |
| Partition die area | at most 5,200 um2 | 5,194.4 um2 | channel-signoff-14 |
| Partition utilization | 56% to 58% | 57.4% (own cell report, taps included) | cell report after channel-signoff-14 |
| Partition cells (estimate) | 22,000 | 14,626 synthesized at `LANE_FIFO_DEPTH` = 48, the largest allowed; 16,667 placed | channel-signoff-14 |
| Top timing, core_clk 888.9 ps | met | met in both modes at every corner: setup +2.0 ps at SS (+56.2 ps at TT, +83.1 ps at FF), hold worst +1.8 ps (shift, FF); estimates at the SRAM pins (typical-only SRAM view with ±10% derates) | top-signoff-17 |
| Top DRC, LVS, routing, static IR drop (1.5%) | clean, 1.5% | all passed, IR drop 0.83% | top-signoff-17 |
| Top clock slew | 60 ps at TT | 44.7 ps | top-signoff-17 |
| Top die area | at most 61,600 um2 | 61,474 um2 (350.64 x 175.32 um) | top-signoff-17 |
| Top utilization | 51% to 53% | 52.9% (cells, SRAMs and partition outlines over the core, own cell report) | cell report on top-route-10 |
| Top cells (estimate) | 18,000 | 43,016 synthesized, 53,877 of its own after routing | top-signoff-17 |
| Channels between partitions | 4 to 12 um | 8.83 um | top-route-8 |
| Insertion delay (core_clk, cfg_clk) | 590 ps, 710 ps | flat: core_clk latest 564.9 ps, cfg_clk latest 502.3 ps, lane clocks at most 233.7 ps (SS) | flat timing on top-route-10 |
| Skew in each domain, scan_clk included | 100 ps | flat: core_clk 74.9 ps, cfg_clk 34.8 ps, lane clocks at most 23.1 ps, scan_clk 90.1 ps at SS and 73.5 ps at FF | flat timing on top-route-10 |
| cfg_clk_out against the AXI registers' mean | 30 ps | flat: +17.8 ps at SS, -2.0 ps at FF | flat timing on top-route-10 |
| SLVT share | 28% | 1.2% in the partition, 9.6% of the top's own cells, 5.0% over the block | cell report on top-route-10 |
| Gray pointer buses | 600 ps, 120 ps of skew | flat: at most 149.0 ps and 64.5 ps over all 16 buses at SS and FF | flat timing on top-route-10 |
| Merge throughput | 2,000 records per 1,000 cycles | 2,000, over 256 cycles in which three channels at full load drain the backlog that their queues built while the fourth channel's markers held the merge for 100 slots | bench run merge |
| Trigger latency | at most 6 core cycles | 6 | bench run trigger |
| Records dropped at +/-300 ppm, 8 words of skew | 0 | 0 | bench run workload |
| Coverage, lines and branches | 90% | top 99.8% and 99.8%, partition 100% and 100% | top-signoff-17, channel-signoff-14 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; partition 30 of 30 and 17 of 20 (survivors in runs/mutants.rst) | mutation check, top-signoff-17 and channel-signoff-14 |
| Scan chains flushed on both final netlists | pass | 12 chains pass | scan flush on top-route-10 |

The figures come from the build of commit 7e0b3d5 (RTL of commit 3e624b1), run from an empty `build/`.

Open items, each with its figure, are listed in `signoff/pending`.

## Release

Release 1.0 is the build of commit 7e0b3d5; the commits after it change records and documents only,
and the release runs are on commit 68f6d7d.

| Step | Run | Result |
|---|---|---|
| `make signoff` from an empty `build/` | channel-signoff-14, top-signoff-17, own checks | SIGNOFF PASS at both levels, own checks pass |
| `signoff run ... --record` | channel-signoff-15, top-signoff-18 | SIGNOFF PASS, figures in `runs/signoff.csv` |
| `signoff run ... --release` | channel-release-1, top-release-1 | SIGNOFF PASS at both levels, nothing open |
| `make handoff` | views of top-route-10 | every view written and read, check passed |

The open item of `signoff/pending` is `lone_align_hunting` (design review R10), a behaviour that no
sign-off check judges.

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
(it passes on top-route-10, the partition at 57.4% and the top at 52.9%), with cells by kind and stage on request (`--stages`); `scripts/scan_flush.py` shifts a pattern through every chain of the gate-level
netlists; `scripts/four_state.py` checks in Icarus that no control output is unknown after a reset.
Each was seen to fail on a bad input. Their fault entries are in the top's configuration: the four-state
run's passes in sign-off; those of the flat clock and Gray bus reports, the cell report and the scan shift
simulation were seen to fail by hand on the partition's final netlist, and pass in sign-off's faults
check (top-faults-1, runs/top-route-4.rst). The flat timing of both levels
also covers what the views leave out, the paths inside the partitions, and passes on top-route-10.
`scripts/power_report.tcl` breaks a level's power down by group (runs/top-cells-power.rst), and
`scripts/check_handoff.tcl` reads every hand-off view as an integrator would.

`make check` runs the reference model, the bench, coverage and mutants through `signoff run --only`, the four-state reset run, the
partition flow through placement, the floorplan and scan check on both levels and `signoff run
--early` on both levels, and ends with a line `N passed, N failed`.
