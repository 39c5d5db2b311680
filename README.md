# Vestry-TIE

Vestry-TIE is the memory-bus timing-analysis engine of a four-channel oscilloscope ASIC. It takes
edge records from four front-end channels on two 32-bit lanes each, deskews and checks them, merges
them in time order at two records per core cycle, classifies DDR read and write bursts by the strobe
preamble, measures DQ-to-DQS skew and burst-relative TIE, raises a trigger and keeps burst summaries
for software. It is an ASAP7 hard macro at 1.125 GHz in two levels: the channel partition
`vtie_channel`, placed four times, and the top `vtie_top` with six SRAMs.

![Floorplan of the routed top: partitions, SRAMs, the top's cells by RTL unit and the pin groups](runs/vtie_top_floorplan.png)

The picture is drawn by `scripts/floorplan_picture.py` (`make runs/vtie_top_floorplan.png`) from the
routed top of top-route-11, the rebuild of release 1.0 whose database the ECO keeps.

## Status

The block is **not signed off**. It is the block of release 1.0 with two rounds of functional ECO on
the partition (*Vestry-TIE specification*, "Deskew" and "Record decode"):

* The deskew discards the two words that a lane held through a stopped clock, also when the clock
  stops right after a lane or block reset, and it hunts until each lane has delivered its first word
  after a reset.
* The offset, guard and `MAX_STEP` registers load only while the channel is enabled and no record of
  an earlier enabled period is left in the decode, so that every record carries the configuration of
  its own enabled period. An enable within 8 core cycles of a fall waits until those records have left.

The ECO runs on the routed partition of release 1.0, and the top's own database is unchanged. Each
level passes on its own, on a build whose 1.0 databases were made from an empty `build/`: SIGNOFF
PASS for the patched partition (channel-eco-signoff-3: setup +2.4 ps, hold +1.4 ps, 571 cells added and
285 removed, 58.0% utilization) and for the frozen top around it (top-eco-signoff-4: setup +4.5 ps at SS, +62.3 ps at TT and +85.8 ps at FF, hold
worst +1.7 ps in shift mode at FF, clock slew 45.9 ps, IR drop 0.86%, and `frozen` finds no cell added, removed or
moved and no net rerouted in the top's own database). The project's own checks pass on the patched
block: flat timing across both levels (setup +4.5 ps, hold +9.7 ps, shift hold +1.7 ps, `scan_clk` skew
81.8 ps at SS), the Gray buses, the cell report, the scan flush and the four-state run. These runs were
made one at a time. The block counts as signed off only when `make signoff`, run once from a clean
checkout, gives SIGNOFF PASS at every level with the own checks passing, and no such run has passed
yet.

The one-command run was made once (clean-signoff-1): a clean checkout of commit 2b147e6 ran `make -j4
signoff` from an empty `build/`. The partition (SIGNOFF PASS, setup +19.1 ps, hold +0.3 ps) and the top of
release 1.0 (SIGNOFF PASS, setup +2.0 ps, hold +1.8 ps, clock slew 44.7 ps) passed. The patched partition
failed on one path, shift-mode hold from `scan_in[1]` at FF by 0.5 ps, and the top's ECO run failed
`levels` because of it, with every other check passed. The shift-mode hold ECO that the partition's ECO
runs had read the constraints before the parasitics and the clock gates' test enables, so it measured
the input budgets against another reference register than sign-off does and saw 13.8 ps to spare. From
commit 28770bf it reads them in sign-off's order (`eco/flow_shift_hold.patch`) and runs again at FF and at
TT alone. On this build's partition it then put one delay cell in, and the patched partition gave SIGNOFF
PASS (channel-eco-signoff-4: setup +4.4 ps, hold +1.9 ps). The top has not been signed off around that
partition, and `make signoff` has not run again from a clean checkout. The 1.0 partition's own
shift-hold repair reads the constraints first as well, so its +0.3 ps on the same path is a margin that no
stage of the flow saw, and a rebuild can miss it; the 1.0 flow is left as it is, because the ECO starts
from what it builds. `runs/clean-signoff-1.rst` has the run, the trace and the fix.

An earlier trial (commit 8f421f9 for the layout, then 3e1ff8b for `make -j4 signoff` in the same folder)
passed every level but the top's ECO run, whose `levels` check started while the partition's run was still
emptying its folder; the top runs have waited for the partitions' runs since (`runs/channel-eco-2.rst`).

Release 1.1 was the first round alone. Its status said "signed off", but by the rule above it was not:
its sign-off steps were run one by one, and the 1.0 top's own sign-off was not repeated on its build.

The kit's SRAMs have only a typical view, which every corner loads with ±10% derates, so at every corner
the setup and hold figures of the paths at the SRAM pins are estimates. The top's setup closes only after
the final stage of release 1.0, which moves whole clock leaves by threshold-voltage swaps and then swaps
logic cells and scan flops on the merge loop, whose cells are SLVT already. The rebuilt tops hold by
4.5 ps (top-eco-signoff-4), 4.2 ps (the trial) and 2.0 ps (clean-signoff-1), so a rebuild that places it
worse can miss again (`runs/top-route-10.rst`). The patched
partition's worst setup path is `cfg_max_step[23]` into its register, at +2.4 ps, where the hold
multiplexer sits behind the port's 600 ps input budget.
`make handoff` builds every view of the block with the patched partition and checks it as an integrator
reads it: every view was read and the check passed, and timed through the views only six scan outputs
miss setup in functional mode at SS, by up to 32.8 ps, where the top's own sign-off passes (the
integration notes give the trace).

`runs/channel-eco-1.rst` and `runs/channel-eco-2.rst` give the two rounds, their tests and runs. Release
1.0 is described in the revision of this file at commit b81f5dc.

## Targets and results

Each figure names the run that made it; the runs are recorded in [runs/index.rst](runs/index.rst).
Bench figures come from `signoff run --only bench` on the RTL. Slack is at the slow corner (SS, 0.63 V,
100 C, 5% derates) for setup and at the worst corner and mode for hold.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Partition timing, core_clk 888.9 ps | met | met in both modes at every corner: setup +2.4 ps (SS), hold +1.4 ps | channel-eco-signoff-3 |
| Partition DRC, LVS, routing, static IR drop (1.5%) | clean, 1.5% | all passed, IR drop 0.11% | channel-eco-signoff-3 |
| Partition die area | at most 5,200 um2 | 5,194.4 um2 | channel-eco-signoff-3 |
| Partition utilization | 56% to 58% | 58.0% (own cell report, taps included; 57.96% in sign-off) | cell report on the patched partition |
| Partition cells (estimate) | 22,000 | 14,633 synthesized at `LANE_FIFO_DEPTH` = 48, the largest allowed; 16,958 placed | channel-eco-signoff-3 |
| Top timing, core_clk 888.9 ps | met | met in both modes at every corner: setup +4.5 ps at SS (+62.3 ps at TT, +85.8 ps at FF), hold worst +1.7 ps (shift, FF); estimates at the SRAM pins (typical-only SRAM view with ±10% derates) | top-eco-signoff-4 |
| Top DRC, LVS, routing, static IR drop (1.5%) | clean, 1.5% | all passed, IR drop 0.86% | top-eco-signoff-4 |
| Top clock slew | 60 ps at TT | 45.9 ps | top-eco-signoff-4 |
| Top die area | at most 61,600 um2 | 61,474 um2 (350.64 x 175.32 um) | top-eco-signoff-4 |
| Top utilization | 51% to 53% | 52.9% (cells, SRAMs and partition outlines over the core, own cell report) | cell report on the patched block |
| Top cells (estimate) | 18,000 | 43,016 synthesized, 54,181 of its own after routing | top-eco-signoff-4 |
| Channels between partitions | 4 to 12 um | 8.83 um | top-route-8 |
| Insertion delay (core_clk, cfg_clk) | 590 ps, 710 ps | flat: core_clk latest 536.7 ps, cfg_clk latest 495.5 ps, lane clocks at most 235.7 ps (SS) | flat timing on the patched block |
| Skew in each domain, scan_clk included | 100 ps | flat: core_clk 67.9 ps, cfg_clk 38.8 ps, lane clocks at most 22.8 ps, scan_clk 81.8 ps at SS and 52.3 ps at FF | flat timing on the patched block |
| cfg_clk_out against the AXI registers' mean | 30 ps | flat: +23.8 ps at SS, +1.9 ps at FF | flat timing on the patched block |
| SLVT share | 28% | 1.5% in the partition, 11.2% of the top's own cells, 5.8% over the block | cell report on the patched block |
| Gray pointer buses | 600 ps, 120 ps of skew | flat: at most 149.4 ps and 64.7 ps over all 16 buses at SS and FF | flat timing on the patched block |
| Merge throughput | 2,000 records per 1,000 cycles | 2,000, over 256 cycles in which three channels at full load drain the backlog that their queues built while the fourth channel's markers held the merge for 100 slots | bench run merge |
| Trigger latency | at most 6 core cycles | 6 | bench run trigger |
| Records dropped at +/-300 ppm, 8 words of skew | 0 | 0 | bench run workload |
| Coverage, lines and branches | 90% | top 99.5% and 99.4%, partition 99.1% and 98.8% | top-eco-signoff-4, channel-eco-signoff-3 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; partition 30 of 30 and 18 of 20 (survivors in runs/mutants.rst) | mutation check, top-eco-signoff-4 and channel-eco-signoff-3 |
| Scan chains flushed on both final netlists | pass | 12 chains pass | scan flush on the patched block |

The figures come from the runs described above, on a build whose 1.0 databases were made from an empty
`build/`. The own checks on the patched block (flat timing, cell report, scan flush, four-state run) read the final databases, netlists and
parasitics of the flow, from which sign-off takes its own.

Open items, each with its figure, are listed in `signoff/pending`.

## Release

The current block is the block of release 1.0 with both rounds of the partition's ECO and its hand-off
views. It has not been released.

| Step | Run | Result |
|---|---|---|
| `make layout` from an empty `build/` (release 1.1's build), then `make eco` on this revision | channel-signoff-16 (1.0 partition), top-route-11 (1.0 top), channel-eco-2 | ECO applied, the top's database unchanged |
| `signoff run signoff/vtie_channel_eco.toml --record` | channel-eco-signoff-3 | SIGNOFF PASS |
| `signoff run signoff/vtie_top_eco.toml --record` | top-eco-signoff-4 | SIGNOFF PASS |
| `make own-checks-eco` | flat timing, cell report, scan flush, four-state run | all pass |
| `make handoff` | views of the patched block | every view written and read, check passed |
| `make signoff` as one command from a clean checkout | clean-signoff-1 (commit 2b147e6) | SIGNOFF FAIL: the patched partition misses shift hold by 0.5 ps, fixed in 28770bf but not run again from a clean checkout |
| `signoff run ... --release` | not run | |

Release 1.1 (commit 8f421f9) was the first round alone, with channel-eco-signoff-2 and top-eco-signoff-3.
Release 1.0 is the build of commit 7e0b3d5, released on commit 68f6d7d with SIGNOFF PASS of `--release`
at both levels (channel-release-1, top-release-1).

The open item of `signoff/pending` is `lone_align_hunting` (design review R10), a behaviour that no
sign-off check judges, which the ECO leaves as it is.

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
| `eco/` | patches of the functional ECO to the frozen sources, and the scripts that apply it to the routed partition |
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
make handoff      # hand-off views of the block with the patched partition, and the integrator's check
make -j4 signoff  # sign-off of both levels of 1.0 and of both ECO configurations, then the own checks
make model        # reference model on its own cases
make bench        # the testbench through the sign-off command
make check        # what every landing must pass (the test command of CI, run by .ci/run)
```

With `-j4`, the partitions' sign-off runs overlap the top's layout, and the two top runs follow
together once the partitions' runs have ended, because all four at once overran 48 GB of memory. From
an empty `build/`, expect about six hours on 15 cores: clean-signoff-1 took 5.7 hours, of which the
layout of both levels 4.5 hours (most of it the top's routing), the two top runs together 57 minutes and
the own checks 15 minutes.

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
--early` on both levels, then the patched sources' bench, coverage and mutants at both levels and the
patch's endpoint check on their synthesis, and ends with a line `N passed, N failed`.

## Functional ECO

The sources of release 1.0 are frozen, and `make` still rebuilds its databases from them. The partition
is changed by a functional ECO on its routed database, in two rounds whose patches `eco/prepare.sh`
applies in order to a copy of the frozen sources. Every patch and script in `eco/` is used by this
build:

| Patch | Round | Change |
|---|---|---|
| `deskew_restart.patch` | 1 | discard the two words that a lane held through a stop |
| `config_hold.patch` | 1 | hold the configuration registers while `cfg_enable` is 0 |
| `deskew_reset_stop.patch` | 2 | the same discard after a stop right after a reset, and hunting until each lane's first word |
| `config_drain.patch` | 2 | enable again only once the decode holds no record of the last enabled period |
| `bench_*.patch` | 1, 2 | partition and top bench cases for both rounds |
| `flow_shift_hold.patch` | 2 | the copy's shift-mode hold ECO reads the parasitics and the clock gates' test enables before the constraints, as sign-off's timer does, so that the port budgets take sign-off's reference register |

```
make eco-sources  # copy of the frozen sources in build/eco with the patches of eco/ applied
make eco-synth    # synthesis of the patched partition with the frozen settings
make eco-channel  # the patch on the routed 1.0 partition, repaired, routed and extracted
make eco          # the patched partition's views and GDS, and the frozen top's GDS merged with it
```

`eco/patch_netlist.py` compares the next state of every register and the enable of every clock gate of
the two synthesized netlists on random inputs and stops when a change falls outside
`eco/expected_changes.txt`. It then writes the edits: the changed cones copied from the new netlist, the
new scan flops, and a hold multiplexer on each configuration register in place of the clock gate that
resynthesis adds, so that the clock tree stays as it is. The multiplexers take the port `cfg_enable` and
the condition `config_ready` at separate gates, so that the port passes as many gates as in round 1.
`eco/channel_eco.tcl` applies the edits, sweeps the dead logic, places and repairs only the new cells and
routes incrementally; `eco/channel_repair.tcl` repairs the new cells again on the extracted wires; the
frozen flow's extraction, shift-mode hold ECO and final stage follow (`eco/run_eco.py`). The hold ECO runs
three times, at the slow and fast corners together and then at FF and at TT alone, since sign-off times
each corner in a session of its own and chooses the port budgets' reference register in each. The top's
database is not changed: `eco/top_relink.tcl` reads the patched partition's abstract as a library of its
own and moves the four partition instances onto it, which places and routes nothing, so that sign-off's
`frozen` check compares that database with the frozen top, and its GDS is merged with the patched
partition's again. The configurations `signoff/vtie_channel_eco.toml` and `signoff/vtie_top_eco.toml`
sign off the patched partition and the frozen top around it, each with a `[frozen]` table whose start is
the 1.0 database of its level. The run records are `runs/channel-eco-1.rst` and `runs/channel-eco-2.rst`.
