top-route-4: the rebuilt top routed to GDS
==========================================

The routing stage ran from top-cts-3 (without the SRAM clock buffers of top-cts-4) with the flow of commit
f49ec75: 146.7 minutes on 8 threads, for most of it beside the partition's routing and the top-cts-4
trial. The final stage with the hold ECO by threshold-voltage swaps, and the GDS with the four partitions
merged, followed.

Global routing and repair, slow corner alone
--------------------------------------------

No overflow; 13.5% of the derated resources were used (M7 6.8%, with its supply straps now at 10.8 um),
546,460 um of wire. Setup repair with a 20 ps margin started at -183.3 ps (1,519 endpoints below the
margin) and ended at -11.1 ps (TNS -504.8 ps) after incremental global routing; top-route-3 had ended at
-12.2 ps without the margin. Slew repair after it found 5 nets.

Hold repair on global-route parasitics
--------------------------------------

::

   functional, both corners:  -41.0 ps before, 119 hold buffers, -27.3 ps after (scan_out[7])
   shift mode, fast corner:   -29.1 ps before, 167 hold buffers, +2.6 ps after

The functional session, which routes globally afresh, reported setup -90.3 ps with both corners loaded. A
session of our own on the same database, slow corner alone, global routing afresh, reported -104.9 ps at
``u_classifier.remaining[3]_reg/D``: the repair's -11.1 ps held only on the incremental routes of the
repair session. This is the same loss that top-route-3 showed between global routing and extraction, and
the setup margin did not keep it off.

Detailed routing
----------------

::

   pass          0      1      2    3   4   5   6
   violations 15,021  1,978  1,358  39   3   3   0

45 minutes, peak memory 28.8 GB; design area 30,696 um2, 53% of the core.

Final stage
-----------

The hold ECO found 5 functional hold misses on the extracted layout (-21.2 ps worst); 3 cells became their
RVT twins, and -9.4 ps was left on endpoints whose paths had no logic cell left to swap. The final session
(both corners loaded) reported setup -79.5 ps (TNS -3,870.1 ps), hold -9.4 ps, and slew misses on logic
nets up to 397.8 ps against 320 ps; none on constant nets.

Sign-off (top-signoff-4)
------------------------

``signoff run signoff/vtie_top.toml``, whole, on the partition's hand-off views of channel-signoff-5::

   SIGNOFF FAIL vtie_top (not signed off): 23 passed; failed: crossings, ir, slack, constrained, faults,
   record; open: clocks, electrical

Four of the failures were pending rows with nothing left under them, each fixed by the rebuild:

- crossings ``clocked/func`` and constrained ``clock/func``: the functional SDC now holds scan_clk at 0,
  so the lock-up latches behind the partitions are no longer clocked by data;
- slack ``output_hold/shift/*``: cfg_clk_out is a generated clock of scan_clk in the shift SDC;
- ir ``drop/*``: with M7 to M9 at 10.8 um and 31 to 32 M9 pin shapes a net, the static drop passes.

These rows were removed. What stays open, with its figure:

::

   setup/func/SS     -79.5 ps, 203 endpoints (u_classifier.last_time[1] to u_classifier.remaining[3])
   hold/func/FF      -2.1 ps, 1 endpoint (u_queue0.u_sram.write_data[56] to wdata_in[56])
   hold/shift/FF     -52.4 ps at u_channel0/scan_out[3] to scan_lockup_1_3 (the tool: row)
   slew/SS           26 pins over 320 ps, worst 396.2 ps, logic nets only
   clock slew/TT     45 pins over 60 ps, worst 121.2 ps (the SRAM leaves of top-cts-3)
   power             80.6 mW

The new fault entries for the project's own layout scripts ended in ERROR: the copy that sign-off makes
for a fault holds no ``build/signoff`` folder, so the commands did not find the partition's files there.
They now read the flow's files of the same runs (``build/vtie_channel/6_final.*``, which equal the
partition's sign-off netlist), and were run again as top-faults-1,
``signoff run signoff/vtie_top.toml --only faults --out build/signoff/top_faults``::

   PASS  faults       6 of 6 items passed, 665 s

Record failed, as the figures moved; they were not recorded, since the run is not final.

The project's own scripts on the same final netlists: flat timing (see ``signoff/pending``, flat_timing),
the cell report (SLVT 9.5% of the top's own cells, 4.7% over the block; utilization 53.2% at the top and
61.9% in the partition by the plan's definition), and the scan shift simulation, which now passes all
twelve chains, top chain 3 included.
