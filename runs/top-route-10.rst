top-route-10 and top-signoff-15 to -17: the top built from an empty folder
==========================================================================

``make layout`` ran on a fresh clone with an empty ``build/``, from synthesis of both levels to GDS, in
two sittings that resumed from the first stage whose inputs had changed (stages are keyed by the content
of their inputs). The partition is that of channel-signoff-13. The top's stages ran with 8 threads on
the flow of commit 89f0696 up to its ECO; its final stage was then run again on each of the fixes below, and
``make signoff`` on commit 7e0b3d5 rebuilt only what those fixes touched: the final stage of both levels
(the partition's came out the same, and its hand-off views were byte for byte those of channel-signoff-13),
the top's GDS, and the sign-off and own checks of both levels.

Stages of the top
-----------------

- Placement, 9.2 minutes: -7.5 ps and -84.3 ps of TNS after repair.
- Clock trees, 23.9 minutes. The clock delay step gave::

     cts: 0 registers moved from branch nets to leaves
     cts: latest core_clk register at 561.5 ps
     cts: latest cfg_clk register at 519.5 ps
     cts: 825 registers on 199 leaf nets delayed for setup, 193 port registers and 110 late registers left out

  The core clock's root delay chain has 7 buffers here against 6 in top-route-9, because the partition of
  channel-signoff-13 clocks its registers later; the whole core tree is about 25 ps later than in
  top-route-9 (median register 549 against 522 ps on global-route parasitics).
- Routing, 83.6 minutes, 45.1 of them in detailed routing (peak 30.3 GB). Global routing had no overflow.
  Setup repair on global-route parasitics went from -57.8 ps to -22.1 ps and stopped (RSZ-0062): the
  misses are on the merge loop (``head_key0``, ``head_key1``, ``u_merge.select_key_q``, the queues'
  ``head_q``), whose cells were SLVT already. Detailed routing ended with 0 violations.
- ECO, 18.4 minutes: 11 slew swaps, 45 delay cells at scan loads, 312 nets routed again, 0 violations.
- Extracted routed top before the final stage: -16.9 ps and -1139.1 ps of TNS at SS.

Setup at SS on the flow's own extraction and at sign-off
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Final stage
     - Flow's setup session (ps)
     - Sign-off setup at SS (ps)
     - Endpoints missing
   * - logic swaps only (89f0696)
     - -11.2 (256 swaps)
     - -11.2 (top-signoff-15)
     - 39
   * - clock leaf swaps first, then logic swaps (a694b19)
     - -0.12 (56 leaves, 53 cells)
     - -3.1 (top-signoff-16)
     - 2
   * - hold swaps check a flop's data input; per-endpoint retries; scan flops may take their SLVT twin
       (5376b82, and 7e0b3d5 for the names of swapped flops)
     - at least +2.0 (53 leaves, 76 cells, 6 of them scan flops)
     - +2.0 (top-signoff-17)
     - 0

- **top-signoff-15** (run with its own output folder, on the final stage as committed before the leaf
  swaps) failed on two items only: setup in ``func`` at SS, -11.2 ps from ``head_key0[9]`` to
  ``u_merge.select_key_q[64]``, 39 of 7,362 endpoints, 191.8 ps in all; and the pending row for the clock
  slew, under which nothing failed any more. Clock slew, hold in both modes at every corner, DRC, LVS, IR
  drop, gate-level simulation and mutants passed. The slew row has left ``signoff/pending``.
- **Why the loop missed.** On the global-route parasitics, 143 leaf nets held a register under 5 ps. The
  launching register of the worst path hung on ``clkbuf_leaf_319``, 77.6 ps from its branch buffer (other
  leaves take 31 to 40 ps), so it launched about 46 ps after its capture register, net of the derates and
  pessimism removal. Many of the loop's leaves launch and capture missing paths at once (both at -10 to
  -19 ps), and there only faster logic helps; on others one side had 20 to 550 ps to spare.
- **Clock leaf swaps** (``flow/setup_swap.tcl``): a leaf buffer whose registers capture a missing path and
  launch with slack to spare, or the reverse, takes its RVT or SLVT twin, which moves the arrival at the
  leaf by about 8 ps at SS with the same footprint and wires. A swap stays where the worst slack over the
  leaf's registers (D and QN) gains 0.5 ps, the registers stay within the clock's arrivals before any swap
  (insertion and skew do not grow), the clock slew stays at most 45 ps at SS, and the scan inputs that the
  move tightens held by 8 ps in shift mode; the hold session makes it only where functional hold at the
  leaf keeps 3 ps at both corners. Tree-builder dummy loads (buffers and inverters with an open output)
  are skipped when a leaf's registers are collected. A scratch run of the final stage on this database
  took setup from -16.9 ps to -0.16 ps; the committed stage gave -0.12 ps.
- **top-signoff-16** read -3.1 ps where the flow had -0.12 ps: the hold session had made the capturing
  flop ``u_queue3.head_q[3][3]`` RVT for a hold miss downstream, checking setup at its output only,
  while its setup time at D grew (36.2 ps). The hold session now checks a flop's data input too. The setup
  session had also tried each cell once over all endpoints; it now tries it once per endpoint, and a
  launching scan flop may take its SLVT twin where the scan inputs that it feeds, followed through
  buffers, inverters and delay cells, held by 12 ps in shift mode. top-signoff-16 was stopped in its
  DRC check; every check before it had passed except setup.

- **Scan flops.** On 5376b82 the setup session still ended at -0.12 ps, from ``head_key0[9]`` to
  ``head_key1[74]``: the launching flop feeds the scan input of ``head_key0[10]``, which holds by 2.7 ps in
  shift mode, and the capturing flop's leaf gained in neither direction. The capturing scan flop is now the
  last candidate of a path, since its SLVT twin needs less setup time at D, where its own scan input held by
  8 ps and the scan inputs that it feeds by 12 ps in shift mode; a chain hop between two registers of one
  leaf no longer blocks that leaf, since it keeps its hold when the whole leaf moves. The session then swapped
  six scan flops (``head_key0[162]``, ``[159]``, ``[69]``, ``[167]``, ``u_merge.select_key_q[63]``,
  ``head_key1[74]``), and the final stage, which looked instances up by the timer's names, stopped on the
  first of them; it now tries the database's escaped name as well (7e0b3d5).

``make signoff`` on 7e0b3d5
---------------------------

- **channel-signoff-14**: SIGNOFF PASS, 28 checks passed; setup +19.1 ps, hold +0.3 ps, the figures of
  channel-signoff-13. channel-signoff-15 is the same check with ``--record``, also SIGNOFF PASS.
- **top-signoff-17**: SIGNOFF PASS, 30 checks passed (lock, frozen, antenna and rebuilt not applicable).

  .. list-table::
     :header-rows: 1

     * - Mode
       - Setup SS (ps)
       - Setup TT (ps)
       - Setup FF (ps)
       - Hold SS (ps)
       - Hold TT (ps)
       - Hold FF (ps)
     * - func
       - +2.0
       - +56.2
       - +83.1
       - +31.8
       - +14.3
       - +4.7
     * - shift
       - +4402.0
       - +4549.6
       - +4633.2
       - +10.6
       - +4.9
       - +1.8

  Clock slew 44.7 ps (limit 60 ps at TT), IR drop 0.83%, power 81.72 mW, cell area 7,058.6 um2,
  53,877 placed cells, utilization 52.9%, DRC, LVS and routing clean, coverage 99.8% of lines and branches,
  mutants 93.3% and 90.0% in control (28 of 30 and 18 of 20).
- **Own checks** (``make own-checks`` within ``make signoff``), all passed:

  - flat timing of both levels: setup +2.0 ps at SS, hold +4.7 ps at FF, shift-mode hold +1.8 ps at FF;
  - insertion at SS: ``core_clk`` 490.0 to 564.9 ps (skew 74.9 ps, cap 590 ps), ``cfg_clk`` 467.5 to
    502.3 ps (34.8 ps, cap 710 ps), lane clocks at most 233.7 ps (skew at most 23.1 ps); ``scan_clk``
    skew 90.1 ps at SS and 73.5 ps at FF over 23,209 flops (limit 100 ps);
  - ``cfg_clk_out`` against the mean of the 59 AXI4-Lite registers: +17.8 ps at SS and -2.0 ps at FF
    (limit 30 ps);
  - Gray pointer buses: at most 149.0 ps of delay and 64.5 ps of skew over all 16 buses at SS and FF;
  - cell report: SLVT 1.2% of the partition, 9.6% of the top's own cells, 5.0% over the block;
    utilization 57.4% and 52.9%;
  - scan flush on both final netlists: 12 chains pass (the top's 2,873 to 2,906 flops long); four-state run:
    17 outputs known after every reset, 2 runs.

Records, releases and hand-off views
------------------------------------

- channel-signoff-15 and top-signoff-18 are the same sign-off runs with ``--record``; both give SIGNOFF
  PASS with the figures above, and ``runs/signoff.csv`` holds them.
- channel-release-1 is ``signoff run signoff/vtie_channel.toml --release`` on commit 68f6d7d (the build of
  7e0b3d5; later commits change documents only): SIGNOFF PASS.
- top-release-1 is ``signoff run signoff/vtie_top.toml --release`` on the same commit: SIGNOFF PASS,
  30 checks passed, its figures equal to the record.
- ``make handoff`` on the same build wrote every view and its check passed. Timed through the views,
  six scan outputs miss setup in ``func`` at SS by up to 33.6 ps, where the top's sign-off passes (traced
  on top-route-9 to a clock-path credit that a timing model cannot carry); the AXI4-Lite outputs hold in
  ``shift`` by 10.1 ps at FF. The manifest names commit 7e0b3d5 with local changes: the sign-off runs
  with ``--record`` had rewritten ``runs/signoff.csv`` in that clone.

What is open
------------

- The merge loop holds by 2.0 ps at SS after 53 clock leaf swaps and 76 threshold-voltage swaps on a
  routed top whose setup repair stopped at -22.1 ps on global-route parasitics. The loop's cells are SLVT
  and most of its leaves launch and capture missing paths at once, so a rebuild that places it worse can
  miss again; the cure lies in placement or in the RTL of the loop, not in a later ECO.
- ``lone_align_hunting`` stays in ``signoff/pending`` (design review R10).
