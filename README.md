# Vestry-TIE

Vestry-TIE is the memory-bus timing-analysis engine of a four-channel oscilloscope ASIC. It takes
edge records from four front-end channels on two 32-bit lanes each, deskews and checks them, merges
them in time order at two records per core cycle, classifies DDR read and write bursts by the strobe
preamble, measures DQ-to-DQS skew and burst-relative TIE, raises a trigger and keeps burst summaries
for software. It is an ASAP7 hard macro at 1.125 GHz in two levels: the channel partition
`vtie_channel`, placed four times, and the top `vtie_top` with six SRAMs.

![Routed partition](runs/vtie_channel_final.png)

The block is **not signed off**. The partition `vtie_channel` is routed to GDS and gives SIGNOFF
PASS in a whole sign-off run (channel-signoff-7); its utilization (60.6% against 58%) is listed in
`signoff/pending`. The top `vtie_top` is routed to GDS with no router, DRC or LVS violation
(top-route-5). Its whole sign-off run (top-signoff-7, on the same commit as channel-signoff-7) gives SIGNOFF OPEN. It meets setup, functional hold
and slew at every corner, and misses shift-mode hold on one path, from the scan input `scan_in[7]` into
the partition `u_channel3` (-23.4 ps at SS, 11 endpoints at FF). Each miss is listed in `signoff/pending`
with its figure and cause.

![Routed top, M3 to M7; the four partitions along the south edge](runs/vtie_top_final.png)

## Targets and results

Each figure names the run that made it; the runs are recorded in [runs/index.rst](runs/index.rst).
Bench figures come from `signoff run --only bench` on the RTL. Slack is at the slow corner (SS, 0.63 V,
100 C, 5% derates) for setup and at the worst corner and mode for hold.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Partition timing, core_clk 888.9 ps | met | met in both modes at every corner: setup +4.2 ps (SS), hold +0.4 ps (func, FF) and +0.8 ps (shift, FF) | channel-signoff-6 |
| Partition DRC, LVS, routing | clean | 0 DRC, 0 router violations, LVS by tracing passed | channel-signoff-6 |
| Partition static IR drop | 1.5% | 0.095% (VDD), 0.101% (VSS) | channel-signoff-6 |
| Top timing, core_clk 888.9 ps | met | setup +5.5 ps (SS); hold +4.7 ps (func, FF); shift-mode hold -23.4 ps (SS) and -18.5 ps (FF) from `scan_in[7]` into `u_channel3`, missed | top-signoff-7 |
| Top DRC, LVS, routing | clean | 0 DRC, 0 router violations, LVS by tracing passed | top-signoff-7 |
| Top static IR drop | 1.5% | passed, with M7 to M9 at 10.8 um (2.04% on the 21.6 um grid of top-signoff-2) | top-signoff-7 |
| Partition cells (estimate) | 22,000 | 14,625 synthesized at `LANE_FIFO_DEPTH` = 48, the largest allowed | channel-signoff-1 |
| Top cells (estimate) | 18,000 | 40,815 synthesized, 50,367 of its own after routing | cell report on top-route-5 |
| Partition utilization | 58% | 60.6% after routing by sign-off's figures (61.1% with the cell report's placed area), missed | channel-signoff-6 |
| Top utilization | 53% | 53.1% after routing (cells, SRAMs and partition outlines over the core) | cell report on top-route-5 |
| Channels between partitions | at most 12 um | 6.67 um | top-cts-2 |
| Insertion delay (core_clk, cfg_clk) | 590 ps, 710 ps | flat, SS: core_clk mean 477.6 ps, latest 524.6 ps; cfg_clk mean 450.3 ps, latest 487.4 ps; lane clocks at most 248.5 ps | flat timing on top-route-5 |
| Skew in each domain | 100 ps | flat, SS: core_clk 78.1 ps, cfg_clk 54.7 ps, lane clocks 11.2 to 14.0 ps; scan_clk 592.1 ps, missed | flat timing on top-route-5 |
| cfg_clk_out against the AXI registers' mean | 30 ps | flat: +0.4 ps at SS, -9.1 ps at FF | flat timing on top-route-5 |
| SLVT share | 28% | 1.2% in the partition, 9.1% of the top's own cells, 4.6% over the block | cell report on top-route-5 |
| Merge throughput | 2,000 records per 1,000 cycles | 2,000 | bench run merge |
| Trigger latency | at most 6 core cycles | 6 | bench run trigger |
| Records dropped at +/-300 ppm, 8 words of skew | 0 | 0 | bench run workload |
| Coverage, lines and branches | 90% | top 99.8% and 99.8%, partition 100% and 100% | coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; partition 30 of 30 and 16 of 20 | mutation check |
| Gray pointer buses | 600 ps, 120 ps of skew | at most 142.5 ps and 55.0 ps over all 16 buses at SS and FF | flat timing on top-route-5 |

Open items, each with its figure, are listed in `signoff/pending`.

## RTL freeze and proposed die area

The RTL is frozen at commit 72947c2, its last change ("Fix the cfg_phase relation and the table read
latency found by the random-start runs"). Both levels have since been through every stage of the flow to
GDS and a whole sign-off run (channel-signoff-4, top-signoff-2), whose equivalence and RTL proofs pass at
both levels, and coverage is met. A later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit message.

The proposed die of the block is the top's outline, 346.32 x 173.16 um (59,969 um2), derived from the
53% utilization in the specification ("Floorplan computation"); after routing the top uses 53.2% of its
core by that definition (cell report on top-signoff-1).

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
make eco-top      # shift-mode hold ECO by delay cells on the routed top (outside the chain: its detailed routing stopped at 438 violations in top-signoff-6)
make signoff      # the whole sign-off run of each level, then the project's own checks
make model        # reference model on its own cases
make bench        # the testbench through the sign-off command
make check        # what every landing must pass (the test command of CI, run by .ci/run)
```

The sign-off command checks each level alone; the top reads the partition through its Liberty views.
Each view merges the partition's functional and shift-mode views of one corner, with every arc
conditioned on `scan_mode`, because the partition selects `scan_clk` behind its own clock pins and the
command takes one view per corner for both modes (`build/vtie_channel/handoff/merged`).
The project's own scripts cover what it does not: `scripts/flat_timing.py` times the top with the four
partitions flat and reports insertion delay and skew per domain across levels, the `cfg_clk_out` offset
and every Gray pointer bus; `scripts/cell_report.py` gives the SLVT share and utilization by the
plan's definition; `scripts/scan_flush.py` shifts a pattern through every chain of the gate-level
netlists; `scripts/four_state.py` checks in Icarus that no control output is unknown after a reset.
Each was seen to fail on a bad input. Their fault entries are in the top's configuration: the four-state
run's passes in sign-off; those of the flat clock and Gray bus reports, the cell report and the scan shift
simulation were seen to fail by hand on the partition's final netlist, and pass in sign-off's faults
check (top-faults-1, runs/top-route-4.rst). The flat timing of both levels
also covers what the views leave out, the paths inside the partitions (see `signoff/pending`).

`make check` runs the reference model, the bench, coverage and mutants through `signoff run --only`, the four-state reset run, the
partition flow through placement, the floorplan and scan check on both levels and `signoff run
--early` on both levels, and ends with a line `N passed, N failed`.
