top-route-8 and top-signoff-10: setup, clock slew and shift hold at the top
===========================================================================

The top was rebuilt from placement on the RTL and synthesis of top-route-7 (its synthesis report and
netlist are unchanged) with 8 threads. The partition's databases of channel-signoff-10 were kept. Three
causes found on top-route-7 were addressed in the flow, and one change to the RTL was tried and dropped.

What changed, and why
---------------------

- **Slew on the partitions' test-mode pins.** The flat shift-mode hold miss (-1.1 ps at FF on 12 paths
  inside the partitions' lane 0 buffers) came from the lane clock muxes' selects. The top's repair had left
  one BUFx24 driving the ``scan_mode`` pins of all four partitions across the die, since the partition's view
  gives its inputs no slew limit. Flat timing at FF then read 1,556 ps of slew at the lane mux's ``B2``
  (``scan_mode``) and 236 ps at ``A2``, and OpenSTA carries a constant pin's slew onto the mux output, which
  became 46.2 ps for the capture clock against 13.5 ps for the launch. With both select arcs cut in a
  diagnostic flat session, the same layout held by +2.0 ps with no failing endpoint. The top's placement
  stage now gives each partition's ``scan_mode`` and ``scan_en`` pin a BUFx4 of its own at the pin.
- **Clock slew on the gated trees.** The tree builder ends the H-tree of a small gated net at 15 sinks a
  branch without leaf buffers. The two 56-bit gated registers (the classifier's ``previous_time`` and the
  measure unit's ``expected_time``) are spread over 90 um, and five of their branch buffers stood 20 to 41 um
  from their sinks. The global router keeps leaf nets off the clock layers, so these leaves ran 72 um on M2
  and M3 (97.4 ps at TT). The clock-tree stage now moves each leaf buffer with eight or more sinks that
  stands over 20 um from their centre to that centre; its parent net is not a leaf and is routed on M4 to M7.
  On the clock-tree database of top-route-7, with placement estimates (which give every clock net M5's
  resistance), the move put these 112 registers 9 ps later on average.
- **Useful skew.** After the tree and before setup repair, each register that misses setup while the paths
  out of it have at least 80 ps more slack gets a BUFx4 on its clock, one for each group of such registers
  on a leaf net. Registers on port paths are left out, since sign-off holds them near the mean arrival. On
  the routed top-route-7 the worst endpoints (the measure unit's ``stage2_primary`` registers and the
  queues' head registers) had 460 to 670 ps to spare after them. Tried on top-route-7's clock-tree database,
  this took setup from -8.3 ps to -4.9 ps and TNS from -142.7 ps to -38.2 ps.
- **Differences before the flags (dropped).** The measure unit's subtracts take ``edge_strobe[0]`` ahead of
  their carry chains. An RTL change that formed every candidate difference from registers and let the flags
  pick one afterwards was synthesized beside this build: the flag paths then met by 498 ps, but ABC mapped
  the whole flat top differently, and the synthesized netlist read -159.0 ps and a TNS of -69,116 ps at SS
  with ideal clocks, against -47.5 ps and -1,959 ps for the RTL of top-route-7, with the worst paths in the
  queues' SRAM write data and the merge's head keys. The change was not kept.

The block model of ``make handoff`` was mended in the same commits (section "Hand-off views" below), and the
flow's thread counts are now pinned by level (6 for the partition, 8 for the top) in ``flow/stage.py``, as
both levels were built, so that ``make`` finds the built stages up to date.

top-route-8: the top to its routed database
-------------------------------------------

Placement (10.6 minutes) ended at -19.0 ps and -730.4 ps of TNS after repair, as in top-route-7. The
clock-tree stage (60.9 minutes) moved five leaf buffers by 20.3 to 37.7 um and delayed 957 registers on
242 leaf nets, 193 port registers left out::

   cts: clkbuf_2_2_0__40402_ moved 37.7 um to the centre of its 20 sinks
   cts: 957 registers on 242 leaf nets delayed for setup, 193 port registers left out

Its setup repair went from -57.0 ps (655 endpoints) to 0.0 ps, and after legalization the stage read
-4.7 ps and -41.1 ps of TNS (top-route-7: -8.3 ps and -128.7 ps). Shift-mode hold repair gave 1,338 SI pins a
buffer of their own and ended at +3.0 ps.

The routing stage took 130.9 minutes, 54.8 of them in detailed routing (peak 30.4 GB). Global routing had no
overflow. Setup repair on global-route parasitics went from -56.7 ps at ``head_key1[218]`` to -8.8 ps against
its 20 ps margin, and the stage's report read -18.7 ps and -125.2 ps of TNS (top-route-7: -27.5 ps and
-4,148.9 ps). Detailed routing went from 14,634 violations to 0. The ECO stage (22.2 minutes) swapped 12
cells for slew, put 61 delay cells at SI pins, routed 405 nets again and ended with 0 violations. In the
final stage (8.0 minutes) the setup session read -20.5 ps and -522.6 ps of TNS on its own extraction, and
38 swaps to faster twins left -10.3 ps and -31.1 ps.

top-signoff-10
--------------

``make signoff`` on these databases (the partition of channel-signoff-10 again, then the top, then the
project's own checks) gave::

   SIGNOFF PASS vtie_channel: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   FAIL  clocks       13 of 14 items passed, 1121 s
           fail pending/slew/*: nothing fails under the pending row vtie_top:clocks:slew/*: remove the row
   SIGNOFF FAIL vtie_top (not signed off): 29 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt
   setup_slack_ns=-0.010253 hold_slack_ns=0.000741 cell_area_um2=7071.4 power_mw=81.765

The clock slew at TT is 52.4 ps against 60 ps (97.4 ps in top-signoff-9), so the pending row for it had
nothing left to cover and is removed. Hold is met in both modes at every corner: functional +0.7 ps at FF,
shift-mode +2.7 ps at FF. DRC, LVS, routing, IR drop, equivalence, gate-level simulation and the rest pass.

With that row removed, ``signoff run signoff/vtie_top.toml --record`` on the same databases
(top-signoff-11) gave::

   PASS  clocks       13 of 13 items passed, 1180 s
   SIGNOFF OPEN vtie_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record

and wrote its figures to ``runs/signoff.csv``.

Setup at SS misses by 10.3 ps on 9 endpoints, TNS -31.1 ps (top-signoff-9: -14.1 ps on 21, -91.0 ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack (ps)
   * - ``head_key0[211]``, ``[212]``, ``[208]``, ``[210]``, ``[209]``, ``[217]``, ``[214]``, ``[213]``
     - ``head_key0[7]``
     - -10.3 to -0.9
   * - ``u_measure.stage2_primary0[53]``
     - ``edge_strobe[0]``
     - -3.7

The merge's head key loop launches and captures in the same registers, so clock skew cannot lend it time,
and its cells are SLVT already. The measure unit's subtracts, whose registers took the clock delay, went from
-14.1 ps to -3.7 ps at worst.

Flat timing and the project's own checks
----------------------------------------

``make own-checks`` (run by ``make signoff``)::

   run         check        WNS        TNS  failing  constraint issues  unannotated   time
   slow-func   setup      -10.3      -31.1        9                  0          0/0   176s
   fast-func   hold        -3.0       -7.6        4                  0          0/0   158s
   slow-shift  setup     4375.1        0.0        0                  0          0/0    89s
   fast-shift  hold         2.2        0.0        0                  0          0/0    83s

   core_clk        slow-func      9241    494.2    522.6    576.9    82.7    590  pass
   cfg_clk         slow-func       728    459.3    470.3    493.9    34.6    710  pass
   scan_clk        slow-shift    23209    497.3    537.1    605.3   108.0      -  FAIL
   scan_clk        fast-shift    23209    271.0    307.9    359.6    88.6      -  pass
   cfg_clk_out     slow-func  offset +22.6 ps, fast-func +0.2 ps (limit 30)

- The flat shift-mode hold, -1.1 ps in top-route-7, holds by +2.2 ps: the partition pin buffers removed the
  slow select slew.
- The flat ``scan_clk`` skew at SS rose from 87.8 ps to 108.0 ps against 100 ps: the latest flop moved from
  586.7 ps to 605.3 ps while the earliest stayed. In a diagnostic flat session of the same layout, all 92
  flops that the shift clock reaches after 587 ps hang on the added clock delay buffers (``head_key1``
  bits and the measure unit's ``expected_time``). The clock delay step looks only at functional setup; in
  shift mode the top's core registers share one domain with the partitions' flops, which are clocked
  earlier.
- Flat functional hold misses by up to 3.0 ps at FF on 4 paths from ``u_channel1/rec_data`` to
  ``u_queue1.in_time_q`` (bits 40, 27, 36, 31), which the top's sign-off through the partition's view passes;
  its worst functional hold is +0.7 ps. The top's registers there are clocked 46 ps after the partition's.
- The lane clocks reach their registers at 209.2 to 234.1 ps (SS) with at most 24.1 ps of skew; ``core_clk``
  at most 576.9 ps against 590 ps. All 16 Gray pointer buses pass, at most 148.4 ps of delay and 64.0 ps of
  skew, as in top-route-7.

The cell report passed: SLVT 1.2% of the partition, 10.7% of the top's own cells, 5.5% over the block;
utilization 57.4% and 52.9% (31,896 um2 over 60,308 um2 of core). The scan flush and the four-state run are
given below with the hand-off.

The scan flush passed on both final netlists (12 chains; the top's 8 chains of 2,873 to 2,906 flops, as in
top-route-7), and the four-state run passed (17 outputs known after every reset, 2 runs). ``make signoff``
therefore ended with an error from the flat timing script alone among the project's checks.

Hand-off views
--------------

The block's functional timing model stopped on top-route-7, because the ``cfg_clk`` mux's shift input
hangs on the core clock mux output since the revision. Its session now connects that input to the
``scan_clk`` port for the model alone, enables the mux's shift leg and cuts the core clock mux's, so that
``scan_clk`` reaches the ``cfg_clk`` registers and nothing else. Two rules of ``flow/handoff.py`` were added:
in shift mode a lane clock pin of the partition clocks no register, and the functional SDC's disabled arc
on the ``cfg_clk`` mux is an internal constraint. ``make handoff`` on the databases of this build then wrote
every view, and the integrator's check (``scripts/check_handoff.tcl``) read them all and ended with
``check: all passed``. Both top netlists link (54,074 timed cells, 133,930 with physical cells), the
partition's too, and the GDS were not read. Timed through the views against the block's SDC, three groups
of ports miss, all of which pass in top-signoff-10:

.. list-table::
   :header-rows: 1

   * - Corner, mode, check
     - Worst (ps)
     - Endpoints
   * - SS, func, setup
     - -27.0
     - 7 (``scan_out``)
   * - TT, shift, hold
     - -2.4
     - 3 (AXI4-Lite outputs)
   * - FF, shift, hold
     - -11.7
     - 25 (AXI4-Lite outputs, ``axi_rdata[26]`` worst)

For ``scan_out[5]`` the same path read +3.4 ps in a session on the routed database with the block's own
constraints: its launching register and the register that the budget counts from share most of their
clock path, which sign-off credits and a timing model cannot. The AXI4-Lite outputs in shift mode were not
traced. The check passes on these, since it records port slack and fails only on unread views, unshared
pins and unlinked cells.

What is open, and the next fixes
--------------------------------

- Setup at SS, -10.3 ps in the merge's head key loop. The loop compares keys and selects the next head in
  one cycle; its cells are SLVT already and its registers launch and capture the same path, so neither
  swaps nor clock skew can lend it time. It needs a change to the merge's RTL or a placement that keeps the
  loop together, and a new top build.
- Flat ``scan_clk`` skew at SS, 108.0 ps: the clock delay step must stop at the shift-mode skew limit,
  counting the partitions' flops, or delay only registers below the latest arrival by more than the delay.
- Flat functional hold at FF, -3.0 ps from ``u_channel1/rec_data`` into ``u_queue1.in_time_q``: the top's
  hold repair and sign-off read the partition's view, which passes these paths; a hold margin for the
  partitions' outputs in the top's hold step is the next step.
- ``make signoff`` from a clean checkout was not run; this build kept the partition of channel-signoff-10.
