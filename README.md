# Vestry-TIE

Vestry-TIE is the memory-bus timing-analysis engine of a four-channel oscilloscope ASIC. It takes
edge records from four front-end channels on two 32-bit lanes each, deskews and checks them, merges
them in time order at two records per core cycle, classifies DDR read and write bursts by the strobe
preamble, measures DQ-to-DQS skew and burst-relative TIE, raises a trigger and keeps burst summaries
for software. It is an ASAP7 hard macro at 1.125 GHz in two levels: the channel partition
`vtie_channel`, placed four times, and the top `vtie_top` with six SRAMs.

![Placed top level](runs/vtie_top_place.png)

The block is **not signed off**. Both levels are synthesized and placed; clock trees, routing, GDS and
the whole sign-off run have not been done yet.

## Targets and results

Figures are from the runs named, at commit of this README unless stated; "not run" means no run has
measured the figure yet.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| core_clk | 888.9 ps at SS | partition +84.9 ps WNS, top see run table (placement, ideal clocks) | channel-place-3, top-place-3 |
| Partition cells (estimate) | 22,000 | 14,638 at `LANE_FIFO_DEPTH` = 48 | channel-place-3 |
| Top cells (estimate) | 18,000 | 38,984 of its own | top-place-3 |
| Partition utilization | 58% | 53% (placement) | channel-place-3 |
| Top utilization | 53% | 51.7% (placement, earlier database) | top-place-2 |
| Channels between partitions | at most 12 um | 6.91 um | top-place-2 |
| Merge throughput | 2,000 records per 1,000 cycles | 2,000 (bench run merge, RTL) | bench |
| Trigger latency | at most 6 core cycles | 6 (bench run trigger, RTL) | bench |
| Records dropped at +/-300 ppm, 8 words of skew | 0 | 0 (bench run workload, RTL) | bench |
| Insertion delay, skew, Gray buses, SLVT share, IR drop | see specification | not run | |
| Setup and hold in every mode and corner, DRC, LVS | sign-off | not run | |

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
