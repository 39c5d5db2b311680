# Vestry-TIE

Vestry-TIE is the memory-bus timing-analysis engine of a four-channel oscilloscope ASIC. It takes
edge records from four front-end channels on two 32-bit lanes each, deskews and checks them, merges
them in time order at two records per core cycle, classifies DDR read and write bursts by the strobe
preamble, measures DQ-to-DQS skew and burst-relative TIE, raises a trigger and keeps burst summaries
for software. It is an ASAP7 hard macro at 1.125 GHz in two levels: the channel partition
`vtie_channel`, placed four times, and the top `vtie_top` with six SRAMs.

![Floorplan of the routed top: partitions, SRAMs, the top's cells by RTL unit and the pin groups](runs/vtie_top_floorplan.png)

The picture is drawn by `scripts/floorplan_picture.py` (`make runs/vtie_top_floorplan.png`) from the
routed top of top-route-5, the outline before the revision described below.

## Status

The block is **not signed off**. STATUS_PARAGRAPH

## Targets and results

Each figure names the run that made it; the runs are recorded in [runs/index.rst](runs/index.rst).
TABLE_NOTE
Bench figures come from `signoff run --only bench` on the RTL. Slack is at the slow corner (SS, 0.63 V,
100 C, 5% derates) for setup and at the worst corner and mode for hold.

TARGETS_TABLE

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
