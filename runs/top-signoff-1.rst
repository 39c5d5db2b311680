top-signoff-1 to 3: the top's first whole sign-off runs
=======================================================

Both runs read the layout of top-route-3 and the partition's hand-off views of channel-signoff-4.
top-signoff-1 ran the configuration of the commit that built the layout; top-signoff-2 ran it again
with the configuration entries that its findings called for, and with ``--record``. Neither run
changed a constraint or the layout. A whole run took about 28 minutes, most of it in the four timing
sessions and the DRC deck.

top-signoff-1
-------------

SIGNOFF FAIL, with 20 checks passed and these failed::

   structure    constant outputs axi_bresp[0], axi_rresp[0]; unread inputs axi_awaddr[1:0], axi_araddr[1:0]
   crossings    16 lock-up latches clocked without a clock in func; 8 lane resets with no [[crossing]] entry
   equiv, rtl   the partitions' scan inputs, tied low in the RTL, are joined into the chains;
                rtl also: res_data[31] and u_result_port.skid_data[31] differ
   faults       the queue-turning fault's script named an instance that no longer exists
   record       runs/signoff.csv had no row for the top
   constrained, clocks, electrical, slack, ir   as in top-signoff-2 below

The register differences come from the result word's bit 31, which the measure unit always writes as 1
(``pair_word``). Synthesis replaces that bit of the 16 result FIFO entries by a constant, and a
register-by-register proof cannot see that an entry is read only after it has been written. The
configuration now lists those FIFO bits under ``[[retimed]]``, holds the partitions' scan inputs at 0 in
the comparison, allows the two constant response bits and the four address bits that the interface
specifies as ignored, and gives the lane resets a crossing entry of scheme ``other``: the top passes each
one straight to its partition, and the partition's own run checks the synchronizers there (scheme
``reset`` failed, since the top sees no flip-flop behind the partition pin). The fault script now finds
the queue SRAM by its present name.

top-signoff-2
-------------

SIGNOFF FAIL, with 24 checks passed; equiv, rtl, structure and faults now pass. It failed in::

   slack        setup/func/SS      -72.5 ps, 151 of 7,174 endpoints
                                   u_queue1.sram_count_q[4] to head_key0[94]
                hold/func/FF        -8.9 ps, 2 endpoints (queue0 SRAM data inputs)
                hold/shift/SS,TT,FF -72.2, -87.8, -93.0 ps at u_channel0/scan_out[3] to scan_lockup_1_3
                output_hold/shift   -8.8, -18.0, -25.1 ps at cfg_clk_out
   electrical   slew at SS, TT, FF in both modes: 33, 10 and 4 pins over 320 ps, worst 683 ps at the
                buffers on the queue SRAMs' TIELO net; scan_mode reaches 594 ps at the clock muxes
   clocks       slew/func/TT 99.8 ps at u_classifier.previous_time[0]_reg/CLK, 42 pins over 60 ps;
                slew/shift/TT 126.6 ps at scan_lockup_1_2/CLK, 56 pins over
   ir           VDD 2.04% (14.3 mV), VSS 1.87% (13.1 mV) at u_queue2, against 1.5%
   crossings    clocked/func: the 16 lock-up latches take scan_clk without a clock in func
   constrained  clock/func: the same 16 latch clock pins

DRC (126 of 630 windows), LVS by tracing, routing, grid, placement, power (80.4 mW at TT), gate-level
simulation, equivalence, the RTL proof, the bench, coverage and mutants passed. The figures went to
``runs/signoff.csv``. The hold misses in shift mode at the partition pins are the sign-off command's
limit with one partition view for both modes (``signoff/pending``); the others need the top rebuilt:
tie cells near their loads and slew repair on scan_mode and after setup repair, the forwarded clock as a
generated clock in shift mode, scan_clk held in functional mode, the clock tree's slew, more setup margin
at global routing, and a denser grid over the queue SRAMs.

top-signoff-3
-------------

The same layout and configuration, run from the commit that lists every miss of top-signoff-2 in
``signoff/pending``: SIGNOFF OPEN, with 25 checks passed, the recorded figures within 2%, and crossings,
ir, slack, clocks, electrical and constrained open under their pending rows. Not signed off.

Own scripts on the final netlist and parasitics of top-signoff-1
----------------------------------------------------------------

``scripts/flat_timing.py`` (four sta sessions, three at a time, 100 to 206 s each)::

   run         check        WNS        TNS  failing
   slow-func   setup      -72.5    -1840.7      152
   fast-func   hold        -8.9       -9.4        2
   slow-shift  setup     2952.9        0.0        0
   fast-shift  hold       -76.2     -874.0      111

In functional mode flat timing agrees with sign-off. In shift mode most of the 111 misses are the top's
outputs, whose budgets count from the mean scan_clk arrival over the flops of both levels in a flat run,
and over the top's own flops in sign-off; the worst inside the top is -18.5 ps
(``u_regs.reply_data[14]`` to ``u_classifier.previous_time[3]``), on the clock net that also misses the
clock slew limit. Clock insertion at SS: core_clk mean 482 ps (latest 528 ps), cfg_clk mean 447 ps
(latest 485 ps), lane clocks at most 248 ps, all under their caps. Skew: lane clocks 12 to 14 ps, cfg_clk
49 ps; scan_clk 586 ps. The first run gave core_clk 485 ps, because the clock script counted the cfg_clk
divider, which sits at the clock root at 43 ps; the script now leaves out a register whose output
reaches a clock's source within three gates, as sign-off leaves out dividers, and core_clk reads 77.1 ps
at SS and 51.2 ps at FF (functional runs repeated with the clock checks alone). ``cfg_clk_out`` leaves 5.6 ps after
the AXI registers' mean at SS and 5.8 ps before it at FF (limit 30 ps). All 16 Gray pointer buses pass
at SS and FF: at most 253.0 ps of delay (limit 600) and 56.2 ps of skew (limit 120).

``scripts/cell_report.py``::

   SLVT share                      cells    SLVT   share
   vtie_channel (one copy)         16926     201    1.2%
   vtie_top own cells              50309    3943    7.8%
   block, top + 4 x partition     118013    4747    4.0%

   Utilization                   placed um2   core um2   share  target
   vtie_channel                        2895       4674   61.9%     58%
   vtie_top                           30703      57709   53.2%     53%

``scripts/scan_flush.py`` on both final netlists (462 s): the partition's four chains and seven of the
top's eight chains shift exactly. Top chain 3 shows the pattern after 2,882 cycles where the trace
counts 2,883 flops, so one flop is passed over in the zero-delay simulation; the same chain passed on the
placed netlist, and the hop is not found yet.
