# Vestry-TIE

Vestry-TIE is the memory-bus timing-analysis engine of a four-channel oscilloscope ASIC. It takes
edge records from four front-end channels on two 32-bit lanes each, deskews and checks them, merges
them in time order at two records per core cycle, classifies DDR read and write bursts by the strobe
preamble, measures DQ-to-DQS skew and burst-relative TIE, raises a trigger and keeps burst summaries
for software. It is an ASAP7 hard macro at 1.125 GHz in two levels: the channel partition
`vtie_channel`, placed four times, and the top `vtie_top` with six SRAMs.

![Placed top level](runs/vtie_top_place.png)

The block is **not signed off**. Both levels are synthesized and placed, and the partition has its clock
tree. The top's clock trees, routing, GDS and the whole sign-off run have not been done yet.

## Targets and results

Each figure names the run that made it; the runs are recorded in [runs/index.rst](runs/index.rst).
Bench figures come from `signoff run --only bench` on the RTL. Slack at placement is at the slow
corner (SS, 0.63 V, 100 C, 5% derates) with estimated wires and ideal clocks.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Partition timing, core_clk 888.9 ps | met | +67.1 ps WNS placed, +0.1 ps after its clock tree | channel-place-3, channel-cts-1 |
| Top timing, core_clk 888.9 ps | met | -18.0 ps WNS placed, no clock tree yet | top-place-5 |
| Partition cells (estimate) | 22,000 | 14,625 at `LANE_FIFO_DEPTH` = 48, the largest allowed | channel-cts-1 |
| Top cells (estimate) | 18,000 | 39,137 of its own | top-place-5 |
| Partition utilization | 58% | 58% after its clock tree and hold repair | channel-cts-1 |
| Top utilization | 53% | 51.8% placed (cells, SRAMs and partition outlines over the core) | top-place-5 |
| Channels between partitions | at most 12 um | 6.91 um | top-place-5 |
| Skew in each domain | 100 ps | 122 ps (core_clk) and 135 ps (lane clocks) inside the partition; missed | channel-cts-1 |
| Merge throughput | 2,000 records per 1,000 cycles | 2,000 | bench run merge |
| Trigger latency | at most 6 core cycles | 6 | bench run trigger |
| Records dropped at +/-300 ppm, 8 words of skew | 0 | 0 | bench run workload |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | mutation check |
| Insertion delay, Gray buses, SLVT share, IR drop, hold, DRC, LVS | see specification | not run | |

The run table and a record of each run are in [runs/index.rst](runs/index.rst). Open items, each with
its figure, are listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | Python reference model and its own cases |
| `tb/`, `tests/` | self-checking testbench, its case generator and generated cases, fault scripts |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings for OpenROAD-flow-scripts, and the Tcl stages: floorplan, power grid, placement with scan stitching, timing views |
| `scripts/` | own checks (floorplan and scan) and the landing checks |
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
make model        # reference model on its own cases
make bench        # the testbench through the sign-off command
make check        # what every landing must pass (the test command of CI, run by .ci/run)
```

`make check` runs the reference model, the bench and mutants through `signoff run --only`, the
partition flow through placement, the floorplan and scan check on both levels and `signoff run
--early` on both levels, and ends with a line `N passed, N failed`.
