top-route-9 and top-signoff-12 to -14: setup met at the top, flat timing met
=============================================================================

The top was rebuilt from placement with 8 threads on the synthesis of top-route-8 (same RTL, same netlist)
and the partition's databases of channel-signoff-10. Two causes of the flat misses of top-route-8 were
fixed in the flow. A third change, an ECO for the merge loop's setup, was tried on top-route-8's routed
database and dropped.

What changed, and why
---------------------

- **The partition's views for the top's placement and later stages.** The top had been built on the
  partition's early views, written from its clock-tree database, and only its ECO, final stage, GDS and
  sign-off read the hand-off views of the routed partition, whose core clock arrives earlier. The top's
  hold repair (margin 15 ps) therefore left the partition's record outputs a margin that the routed
  partition took back: sign-off read +0.7 ps and flat timing -3.0 ps at FF into ``u_queue1.in_time_q``.
  Placement and every later top stage now read the hand-off views, and ``make place-top`` needs the routed
  partition. The top's floorplan and grid keep the early views, so that ``make check`` reaches the top's
  floorplan without routing the partition.
- **No clock delay past a clock's latest register.** The clock delay for setup (top-route-8) gave 957
  registers a BUFx4 on their clock. On top-route-8's clock-tree database with placement estimates, 306 of
  them ended later than the latest register without one (581.4 against 560.4 ps), and after routing the
  shift clock reached 92 of them after every other flop, which set the flat ``scan_clk`` skew at 108.0 ps.
  The step now leaves out a register whose delayed clock (its arrival plus 25 ps) would come after the latest
  register of its clock.
- **Buffers for slow far loads (dropped).** The worst path of top-route-8 ran through one BUFx12f with 47
  loads in a column of the queue's head registers. The router had laid its 40 um on M2 and M3, and at SS
  its far loads saw 116.9 ps of slew against 21.6 ps at the driver: 38.5 ps of wire and 67.5 ps in the
  ``OA211x2`` that took it, against about 25 ps for a sharp edge. A functional session on the extracted
  routed database listed, for each net on paths under 5 ps, the loads whose slew exceeded the driver's by
  30 ps, and the ECO gave each group of up to 12 a BUFx6f at its centre, then routed the touched nets again
  (scratch runs on the routed database of top-route-8, timed on the flow's own extraction at SS):

  .. list-table::
     :header-rows: 1

     * - Variant
       - Buffers
       - Worst (ps)
       - TNS (ps)
       - Failing endpoints
     * - none (top-route-8 as routed)
       - 0
       - -20.5
       - -473.8
       - 94
     * - every slow load of the listed nets
       - 16 on 8 nets
       - -27.2
       - -533.8
       - 83
     * - only slow loads on the paths, no buffers or inverters among them
       - 2 on 1 net
       - -18.7
       - -537.1
       - 90

  The first variant took the merge loop from -20.5 to +12.6 ps, and put registers that had 19 to 30 ps to
  spare (queue 2's fourth head entry, the merge's ``select_key_q``) at up to -19.9 ps, since each buffer
  adds a stage to loads that gain little from the sharper edge. The second left the trunk loaded and gained
  little. Neither was kept, and the ECO stage is unchanged.

top-route-9: the top to its routed database
-------------------------------------------

- Placement, 12.6 minutes: -15.3 ps and -564.6 ps of TNS after repair (top-route-8: -19.0 and -730.4 ps).
- Clock trees, 28.3 minutes. The clock delay step gave::

     cts: latest core_clk register at 539.4 ps
     cts: latest cfg_clk register at 514.1 ps
     cts: 842 registers on 223 leaf nets delayed for setup, 194 port registers and 0 late registers left out

  Setup repair went from -46.1 ps to 0.0 ps. After legalization and the hold steps the stage read -11.9 ps
  (top-route-8: -8.0 ps); shift-mode hold ended at +3.0 ps.
- Routing, 112.9 minutes, 53.8 of them in detailed routing (peak 30.4 GB). Global routing had no
  overflow. Setup repair on global-route parasitics went from -79.3 ps to -2.5 ps, and detailed routing
  ended with 0 violations.
- ECO, 19.3 minutes: 12 slew swaps, 53 delay cells at scan loads, 362 nets routed again, 0 violations.
- Final stage, 5.6 minutes. Its setup session read -1.7 ps on one endpoint on its own extraction
  (top-route-8: -20.5 ps and -522.6 ps of TNS before 38 swaps) and found no swap to make.

top-signoff-12 and -13
----------------------

The partition's run and the top's run were started side by side (top-signoff-12). Slack passed at the
top::

   FAIL  slack        36 of 37 items passed, 201 s
           fail pending/*: nothing fails under the pending row vtie_top:slack:*: remove the row

That run was stopped, the row removed, and both runs started again. The top's run (top-signoff-13) ended::

   FAIL  clocks       11 of 13 items passed, 1070 s
           fail slew/func/TT: 61.157 ps (at most 60), u_queue0.in_marker_q_reg/CLK; 1 of 6050 pins over
           fail slew/shift/TT: 61.157 ps (at most 60), u_queue0.in_marker_q_reg/CLK; 1 of 6066 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail vtie_channel: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL vtie_top (not signed off): 28 passed; failed: clocks, levels

The partition's run gave ``SIGNOFF PASS vtie_channel`` (setup +19.0 ps, hold +1.0 ps, as in
channel-signoff-10) but ended after the top's had begun, so the top's ``levels`` check found no run of the
partition, and the sign-off power (63.5 mW) left the partitions out. Setup at SS was +3.8 ps and hold +2.2 ps.

The clock slew miss is one register. The tree builder hung ``u_queue0.in_marker_q`` on the level-5 branch
net ``clknet_5_2_0_core_clk_muxed_regs``, 79 um from that net's BUFx12 and 34 um from the nearest leaf
buffer. The router keeps a net that clocks a register off the clock layers, so the whole branch runs on M2
and M3, and its leaf buffers' inputs see up to 56.5 ps at TT. The clock-tree stage now moves each register
that lies more than 30 um from its branch buffer onto the nearest leaf of its tree, before the leaf buffers
are centred (on this build's clock-tree database: this one register, 481.9 to 511.2 ps with placement
estimates). No routed build has it yet, and the miss stays in ``signoff/pending``.

With a pending row for the clock slew, the top was run again after the partition's run had ended
(``signoff run signoff/vtie_top.toml --record``, top-signoff-14)::

   OPEN  clocks       11 of 13 items passed, 1014 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vtie_top (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, rebuilt, record
   setup_slack_ns=0.003846 hold_slack_ns=0.002162 cell_area_um2=7054 power_mw=81.609

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-11 (top-route-8)
     - top-signoff-14 (top-route-9)
   * - Setup at SS, functional
     - -10.3 ps, 9 endpoints
     - +3.8 ps
   * - Setup at TT and FF
     - +64.1 ps, +86.4 ps
     - +51.3 ps, +76.3 ps
   * - Hold, worst (mode, corner)
     - +0.7 ps (func, FF)
     - +2.2 ps (shift, FF); func FF +2.4 ps
   * - Clock slew at TT
     - 52.4 ps
     - 61.2 ps (one pin)
   * - IR drop
     - 0.82%
     - 0.83%
   * - Power (TT, workload)
     - 81.77 mW
     - 81.61 mW
   * - Top's own cells after routing
     - 54,068
     - 53,933
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Flat timing and the project's own checks
----------------------------------------

``make own-checks`` on the sign-off outputs of top-signoff-13 and the partition's run, and again on those
of top-signoff-14 (the same databases)::

   run         check        WNS        TNS  failing  constraint issues  unannotated   time
   slow-func   setup        3.8        0.0        0                  0          0/0   160s
   fast-func   hold         2.4        0.0        0                  0          0/0   147s
   slow-shift  setup     4394.9        0.0        0                  0          0/0    81s
   fast-shift  hold         2.2        0.0        0                  0          0/0    79s

   core_clk        slow-func      9241    450.8    498.6    533.1    82.3    590  pass
   cfg_clk         slow-func       728    450.9    466.3    499.6    48.7    710  pass
   scan_clk        slow-shift    23209    478.4    516.1    560.7    82.3      -  pass
   scan_clk        fast-shift    23209    272.0    297.0    322.5    50.5      -  pass
   cfg_clk_out     slow-func  offset +25.9 ps, fast-func +3.1 ps (limit 30)

- Flat functional hold at FF holds by +2.4 ps (top-route-8: -3.0 ps). The worst paths into
  ``u_queue1.in_time_q`` are no longer among the failing ones.
- The flat ``scan_clk`` skew is 82.3 ps at SS and 50.5 ps at FF (top-route-8: 108.0 and 88.6 ps). The latest
  flop of either domain is now at 560.7 ps in shift mode and 533.1 ps for ``core_clk``.
- The lane clocks reach their registers at 209.2 to 234.0 ps (SS) with at most 24.1 ps of skew. All 16
  Gray pointer buses pass, at most 148.4 ps of delay and 64.0 ps of skew, as before.
- The cell report passed: SLVT 1.2% of the partition, 10.6% of the top's own cells, 5.4% over the block;
  utilization 57.4% and 52.9%. The scan flush passed on both final netlists (12 chains), and the four-state
  run passed (17 outputs known after every reset, 2 runs).

Hand-off views
--------------

``flow/handoff.py`` and ``scripts/check_handoff.tcl`` (the two steps of ``make handoff``, run directly,
since the working tree already held the clock-tree change above) wrote and read every view of this
build, and the check ended with ``check: all passed``. Timed through the views, only ``scan_out`` misses:
setup at SS in ``func``, -41.8 ps on 6 ports. The AXI4-Lite outputs, which missed shift-mode hold by up to
11.7 ps at FF on top-route-8, now hold by 18.1 ps at FF and 31.1 ps at TT.

The AXI4-Lite shift-mode hold miss of top-route-8 was traced on the database of top-signoff-11. The hand-off
SDC moves each output's hold budget to the block's pin with the late clock arrival at its reference register
(``result_data[47]``, 308.0 ps at FF), where sign-off's timer counts its early arrival (269.6 ps) and gave
``axi_rdata[26]`` +12.9 ps. The 38.4 ps between the two is the 5% derate on either side of that register's
clock path. The hand-off SDC is therefore the more conservative of the two for these ports.

What is open
------------

- Clock slew at TT, 61.2 ps against 60 ps on one register clock pin; the clock-tree fix above needs a new
  top build from its clock-tree stage.
- ``make signoff`` from a clean checkout was not run. A build from an empty folder, started beside
  these runs, found two faults that this build does not show (channel-signoff-11): the top's synthesis
  ran before the partition's early views existed, and the partition built anew missed the data slew
  limit. Both are fixed in the flow, and that build was started again.
- The merge loop holds by only a few ps at SS: on the flow's own extraction, ``head_key0[211]`` and its
  neighbours sit within 2 ps of the limit, so a rebuild can miss again.
