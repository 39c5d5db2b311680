channel-signoff-1: first whole sign-off run of the partition
=============================================================

The partition was routed with its pins on M3 and the SLVT fillers in the fill list: detailed routing
went from 6,393 violations to none in 46 minutes on 8 threads. The final stage extracted the layout
and reported +7.6 ps setup and +2.1 ps hold, and the GDS was streamed with the kit's cell layouts
(no orphan cells, the SRAM cells allowed empty). ``signoff run signoff/vtie_channel.toml`` then ran
every check on that database and GDS. The first run failed structure and crossings on two entries that
the configuration lacked (the reserved record bits, which are constant by design, and the registered
block reset into the lane domains' synchronizers); both were added, and the second run, with
``--record``, gave::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: lane0_rst_n, lane1_rst_n, scan_clk, ...
   FAIL  slack        27 of 30 items passed
           fail hold/shift/SS: -0.052639 ns (at least 0), lane1_rst_n to u_lane1_reset_sync.u_sync.stage_q[0]_reg/D; 24 of 8679 endpoints miss
   FAIL  gatesim      20 of 24 items passed
           fail final/test=counters: fails from seed1, seed2, seed3, ones: BENCH FAIL
   SIGNOFF FAIL vtie_channel (not signed off): 24 passed; failed: gatesim, slack, electrical

Everything else passed, among them setup and hold in ``func`` at every corner, DRC (the kit's deck on
36 of the 63 windows, stock markers aside), LVS by tracing, routing, IR drop, power, clocks, equivalence
and coverage (100% of lines and branches).

==========================  ==================
Figure                      channel-signoff-1
==========================  ==================
Setup slack, func           +5.2 ps
Hold slack, worst mode      -52.6 ps (shift, SS)
Router violations           0
DRC violations              0
Wire length                 74,480 um
Cell area                   2,768 um2
Utilization (command)       59.7%
Power (workload)            4.37 mW
Static IR drop              0.098% (limit 1.5%)
==========================  ==================

The three misses stand in ``signoff/pending``, and a third whole run on the same database then ended
``SIGNOFF OPEN vtie_channel (not signed off): 25 passed; open: gatesim, slack, electrical``, the record
check comparing its figures with ``runs/signoff.csv``. The shift-mode hold misses sit at the inputs, whose
2 ns budget starts at 0 ps, and the flow repairs hold only in ``func``. The port-buffer miss needs input
buffers on the lane resets and scan inputs. The gate-level runs start from random register values: from
such a start the counters run reads the table window one ``cfg_clk`` edge later than from zeros, and
the merge run sees another drop gap. The RTL bench fails in the same way under Verilator's random
initialization, which randomizes the bench as well, so the fault lies in the RTL or the bench and is
not yet found. The divider's phase flop was ruled out by a trial change that left the failure as it was.

The scan shift script passed on this netlist with the top's placed netlist (12 chains, 1,655, 1,655,
490 and 490 flops in the partition and 2,873 to 2,884 at the top, 476 s). The cell script gave 0.6% SLVT
in the partition, 2.8% over the block with the placed top, and 59.7% utilization against the 58%
target. The flat timing, clock and Gray bus script was not run, because the top has no final netlist.
