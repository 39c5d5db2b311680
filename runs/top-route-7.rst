top-route-7 and channel-signoff-10: the revised block rebuilt for sign-off
==========================================================================

Both levels were rebuilt from synthesis in one build folder, the partition with 6 threads and the top with
8, side by side. The partition's early views (from its clock-tree database) fed the top's floorplan,
placement, clock tree and routing, as the flow intends; its hand-off views fed the top's final stage, GDS
and sign-off.

What changed against the second build of the revised top
--------------------------------------------------------

The second build of the revised top (commit da8733e, described at the end of the top-route-6 record) had
passed placement with setup at -98.8 ps after repair, against -10.7 ps in top-route-6, and its clock-tree
stage ended at -147.6 ps after repair. Its functional hold repair kept 1,545 shared nets away from the
resizer and left hold at -52.9 ps. Each cause found, and what this build does about it:

- **Flat mapping.** With the merge's last key and the measure unit's burst fields gated (commit ec40c30),
  Yosys and ABC mapped the whole flat top differently: 41,970 cells against 43,026, and the measure unit's
  56-bit subtracts and the merge's key compares came out as chains of MAJ cells. The gating does not touch
  those paths; the mapping of the flat netlist moved as a whole. A delay target for ABC's mapper (``&nf
  -D``) at 450 ps and at 300 ps gave a netlist of the same area and cells, since the mapper's default is its
  best delay already. This build takes the gating back, which restores the RTL of top-route-6, whose mapping
  closed after placement. Its synthesis report equals top-route-6's line for line. The clock power that
  the gating would save is given in the cells and power record.
- **Hold repair at the top.** Keeping repair off every shared net of a failing path froze 1,545 nets. The
  functional hold step (``flow/hold.tcl``) now only gives each failing register input on a shared net a
  hold buffer of its own at the pin, so that the classifier's copy of ``last_time`` into ``previous_time``
  is padded away from the gap compare, and leaves the rest to the resizer. On the second build's tree
  database that repair ended at -14.1 ps at ``scan_out[7]`` only, a port that sign-off leaves out.
- **Hold at input ports.** ``res_ready`` had a 152 ps hold buffer (HB4xp67, 53 ps at the fast corner) in
  front of ``res_valid``, which then missed setup by 34 ps on the extracted top-route-6. An input's hold
  window counts from the mean clock arrival, and these registers are clocked after the mean. The hold step
  now pads each failing input from a port with BUFx2 cells at the register pin while setup keeps 30 ps,
  before the resizer's own repair; a BUFx2 slows by about the clock tree's own ratio between the corners.
- **A setup ECO.** Timed on its own extraction at the slow corner alone, top-route-6's routed database read
  -44.0 ps and -506.5 ps of TNS, against -59.0 ps on global-route parasitics. The final stage now starts with
  ``flow/setup_swap.tcl``: on each path under 2 ps, the cell of largest delay that has a faster
  threshold-voltage twin of the same footprint takes it, while the endpoint gains. The functional hold ECO
  (``flow/hold_swap.tcl``) makes each listed swap only where hold through the cell keeps 3 ps at both
  corners. A trial on top-route-6's routed database with a 60 ps margin and two rounds took the worst slack
  from -44.0 ps to -17.4 ps and TNS from -506.5 ps to -35.0 ps with 67 swaps.
- **Parasitics of the final stage's sessions.** The shift-mode swap list (``flow/shift_swap.tcl``) was made
  after ``extract_parasitics`` without reading them back, so it timed the chain hops without wires. It now
  writes and reads the SPEF, as the functional hold ECO did.

In the partition:

- **Utilization.** The scan enable's buffer tree took 222 BUFx16f (71 um2), built by ``repair_design`` in
  placement. With buffers above BUFx8 barred for that step, the clock-tree database fell from 2,759 um2 to
  2,715 um2 of cells (trial build beside this one, same flow otherwise).
- **Lane taps in shift mode.** The lane mux's delay loop stopped only within 5 ps of the core registers, so a
  lane that led by 5.4 ps took a buffer and lagged by 24.5 ps. It now stops within half a buffer (12.5 ps).

top-route-7: the top to its routed database
-------------------------------------------

Synthesis on the ungated RTL took 1.7 minutes. Placement (12.1 minutes) ended at -18.5 ps after repair,
31,329 um2. The clock-tree stage (50.1 minutes) balanced the partitions' registers at 515.3 to 539.7 ps
and the top's core registers at 522.7 ps, with the cfg_clk registers at 511.9 ps::

   cts: core_clk registers at 522.7 ps, partition registers at 515.0 ps, cfg_clk registers at 511.9 ps
   cts: u_channel1 registers at 515.3 ps after 3 delay buffers
   cts: u_channel2 registers at 539.7 ps after 4 delay buffers
   cts: u_clock_reset.u_cfg_clock_mux.u_clock_mux shift input at 159.4 ps after 3 delay buffers, goal 163.3 ps

Its setup repair went from -85.3 ps (1,235 endpoints) to -0.7 ps; after legalization the stage read -8.3
ps. The functional hold step gave 84 register inputs a buffer of their own and padded 67 inputs from ports
with 200 BUFx2; the resizer's repair then left only ``scan_out[7]`` (-30.9 ps, a port that sign-off
leaves out as inserted). Shift-mode hold repair ended at +3.0 ps. Area after the stage: 31,622 um2.

The routing stage took 103.2 minutes, 52.2 of them in detailed routing (peak 30.4 GB). Global routing had no
overflow. Setup repair on global-route parasitics went from -58.7 ps at ``u_queue0.watermark_entered_q`` to
-26.4 ps at ``u_merge.select_key_q[63]`` (1,169 endpoints). Functional hold repair after it left only
``scan_out[7]`` (-34.3 ps). Shift-mode hold repair gave 92 SI pins a buffer of their own and inserted
nothing on the last miss::

   0     |       0 |       0 |            0 |    +0.0% | -12.533 | -178.239 | tbl_read_data[2]_reg/SI
   final |       0 |       0 |            0 |    +0.0% |  -8.968 | -13.123 | u_classifier.previous_time[38]_reg/SI

As in top-route-6 (-10.4 ps at ``previous_time[48]``), one chain hop into the classifier's
``previous_time`` kept a miss that the resizer did not mend, so the top's final stage now starts from the
shift-mode hold ECO (``make eco-top``, 5_eco.odb), which puts a delay cell at each such SI pin and routes
the changed nets again. Detailed routing went from 14,714 violations to 0.

ECO and final stage
-------------------

``make eco-top`` (18.8 minutes) timed shift mode on the extracted routed top at -8.2 ps, gave 11 cells whose
output slewed over 300 ps their LVT twin, put 41 delay cells (HB1xp67) at the SI pins under 1.5 ps, routed
246 nets again and ended with 0 violations. The final stage on that database, with the partition's hand-off
views: the shift-mode session listed 117 chain hops under 3 ps; the setup session (slow corner alone, on its
own extraction) read -14.1 ps and -504.9 ps of TNS, and 84 swaps to faster twins left -14.1 ps and -91.0 ps
on 31 endpoints; the functional hold session made all 84, mended 5 hold misses with slower twins and made
the shift-mode swaps, 201 swaps in all. The remaining paths run from ``edge_strobe[0]`` into the measure
unit's ``stage2_primary0`` and ``stage2_primary1`` subtracts and through the merge's head keys, whose cells
are SLVT already; the worst holds an AOI21x1 of 112 ps.

top-signoff-8
-------------

``signoff run signoff/vtie_top.toml --record`` on these databases (the flow of commit f53e204,
whose top reads the shift-mode ECO's database in its final stage) gave SIGNOFF FAIL::

   SIGNOFF FAIL vtie_top (not signed off): 26 passed; failed: structure, clocks, faults; open: slack
   setup_slack_ns=-0.014084 hold_slack_ns=0.001977 cell_area_um2=7026.1 die_area_um2=61474 power_mw=81.181

Passed: DRC, LVS, routing, IR drop (0.87%), grid, equivalence, gate-level simulation, crossings, the sdc
and constraint checks, bench, coverage and mutants, among others. Hold is met in both modes at every corner:
functional +4.3 ps at FF, shift-mode +2.0 ps at FF and +17.7 ps at SS; the scan input that missed in
top-signoff-7 and top-route-6 holds. What failed:

- ``slack``, open: setup at SS -14.1 ps on 21 endpoints (TNS -91 ps), the paths named above. Setup at TT and
  FF is met (+55.7 ps, +81.0 ps).
- ``structure``: ``res_data[31]`` is a constant output. Bit 31 of a word's first result is 1 by the
  interface; since the skid register loads only on a pop (the cells and power record), synthesis ties it
  to 1. It is now listed under ``[[allow]]`` with that reason; the check was not run again.
- ``clocks``: clock slew at TT 97.4 ps against 60 ps, on 39 register clock pins of three leaf nets of two
  gated trees, ``clknet_2_2_0__40402_`` (97.4 ps, the classifier's ``previous_time``),
  ``clknet_2_2_0__40394_`` (69.3 ps) and ``clknet_2_0_0__40394_`` (66.6 ps). The worst leaf net spans
  33 x 20 um of sinks from a BUFx12 at one corner and is routed 72 um on M2 and M3 only, although the
  global router is given M4 to M7 for clock nets. Not fixed.
- ``faults``: the check of the fault ``late_partition_flop_clock`` failed without the fault, because the
  project's clock script (``scripts/clock_report.tcl``) passed a list of two cells to ``get_full_name``
  when a divider's fanout reached a hierarchical pin. The script is fixed; the sign-off check was not run
  again.

A setup ECO with the resizer on the routed database (an extra session of the eco stage) was tried on a copy of this
top's ECO database and is not in the flow: with placement estimates it stopped at EST-0104 (inconsistent
parasitics state), and on the extraction it crashed in pin swapping (signal 11 in
``grt::GlobalRouter::addDirtyNet``), and again with pin swapping left out. The session was not kept.

top-signoff-9
-------------

With ``res_data[31]`` listed, the clock script mended and the clock slew listed in ``signoff/pending``, the
whole sign-off of the same databases was run again (the configuration of commit 1fe3654)::

   PASS  structure    7 of 7 items passed
   OPEN  clocks       11 of 13 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN vtie_top (not signed off): 29 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt

Its figures equal top-signoff-8's (setup -14.1 ps, hold +2.0 ps). What stays open is the setup miss and the
clock slew; both are rows of ``signoff/pending``.

Flat timing, clocks and the project's own checks
------------------------------------------------

``make own-checks`` on the sign-off layouts of top-signoff-8 and channel-signoff-10 first stopped in the
project's clock script (the fault described above) and showed 13,240 lane registers with two clocks: the
flat session reads only the top's constraints, and the partitions' lane clock muxes are AO22 cells whose
arcs carry no condition. ``scripts/flat_timing.tcl`` now cuts the deselected leg of each of the eight lane
muxes, as the partition's own constraints do, and fails unless it finds eight. Run again
(``python3 scripts/flat_timing.py``)::

   slow-func   setup      -14.1      -91.0       21                  0          0/0   165s
   fast-func   hold         4.2        0.0        0                  0          0/0   149s
   slow-shift  setup     4365.7        0.0        0                  0          0/0    88s
   fast-shift  hold        -1.1       -6.5       12                  0          0/0    83s

   core_clk        slow-func      9241    495.7    521.2    559.2    63.5    590  pass
   cfg_clk         slow-func       728    461.9    471.5    496.2    34.3    710  pass
   scan_clk        slow-shift    23209    498.9    540.8    586.7    87.8      -  pass
   scan_clk        fast-shift    23209    272.1    310.4    341.0    68.9      -  pass
   cfg_clk_out     slow-func  offset +21.5 ps, fast-func -0.5 ps (limit 30)

The lane clocks reach their registers at 214.4 to 243.1 ps (SS) with at most 24.1 ps of skew, and all 16
Gray pointer buses pass, at most 148.4 ps of delay and 64.0 ps of skew at SS. The flat scan_clk skew, 592.1 ps
on the previous design, is 87.8 ps at SS and 68.9 ps at FF, under the 100 ps that the specification allows.
The flat shift-mode hold misses by up to 1.1 ps at FF on 12 endpoints inside the partitions' lane 0
buffers (``lane0_word[12]`` to ``storage[22][32]``, ``write_address[2]`` to ``storage[24][27]``), which
the partition's own sign-off, clocked from an ideal pin, passes by 1.0 ps. The flat setup miss is the
sign-off one. These two stay listed in ``signoff/pending``.

The cell report passed (SLVT 1.2% of the partition, 10.7% of the top's own cells, 5.5% over the block;
utilization 57.4% and 52.8%). The scan flush passed on both final netlists (12 chains; the top's 8 chains
of 2,873 to 2,906 flops each run through two partition chains and two lock-up latches). The four-state run
passed (17 outputs known after every reset, 2 runs). The sign-off run was not repeated after these fixes.

Hand-off views
--------------

``python3 flow/handoff.py`` (what ``make handoff`` runs after the layout stages) was run on these databases.
It wrote both levels' layouts and stopped in the block's functional timing model at SS::

   Error: block_views.tcl, 182 block views: cfg_clk_port does not reach u_clock_reset.u_cfg_clock_mux.u_clock_mux/Y

The session times the ``cfg_clk`` registers from ``scan_clk`` by forcing the ``cfg_clk`` mux onto its shift
input. Since the revision that input is tapped off the core clock mux's output, which carries ``core_clk`` in
functional mode, and the functional constraints cut that arc, so ``scan_clk`` no longer reaches the mux. The
session needs a new way to give the ``cfg_clk`` registers a clock at a port; none of the views of the revised
block were written, and ``scripts/check_handoff.tcl`` did not run.

What is open, and the next fixes
--------------------------------

- Setup at SS, -14.1 ps: the measure unit's cells spread along the whole north edge (floorplan picture), and
  its subtracts take ``edge_strobe[0]`` from 33 um away through two BUFx12f and an AOI21x1 of 112 ps. A
  region for the measure unit, or a register stage on the strobe flags into the subtracts, is the next
  step; it changes the RTL or the placement, and needs a new top build.
- Clock slew at TT: give the gated trees' leaf nets the clock layers (M4 to M7) in global routing, or
  split leaves whose sinks span more than about 25 um, in the clock-tree stage.
- The block's timing model in ``make handoff`` (above).
- ``make signoff`` from a clean checkout was not run.

channel-signoff-10: the partition
---------------------------------

The partition was rebuilt from synthesis on commit 3e624b1 with 6 threads. Placement took 1.1 minutes,
the clock tree 1.3, routing 53.7 (0 violations after the detailed router's passes), the final stage 1.8
and the hand-off views 1.7. The tree put the core registers at 295.9 ps behind four root delay buffers and
both lanes within 5.4 ps of them in shift mode, with no delay buffer at either lane mux. The final stage's
shift-mode session listed 224 chain hops under 3 ps, and all 224 launching flops took their RVT twin.
``signoff run signoff/vtie_channel.toml`` then gave::

   SIGNOFF PASS vtie_channel: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   setup_slack_ns=0.018978 hold_slack_ns=0.00102 cell_area_um2=2779.1 die_area_um2=5194.4
   power_mw=4.524 wire_length_um=75891

Setup is +19.0 ps at SS, functional hold +10.7 ps at FF, shift-mode hold +1.0 ps at FF and +5.2 ps at SS.
The project's cell report on this layout (``scripts/cell_report.py``) reads 2,803 um2 of placed cells
with taps over 4,884 um2 of core, 57.4%, inside the window of 56% to 58%. By kind, against
channel-signoff-9: repair buffers 71.0 um2 (116.0), shift-mode hold buffers 719 HB1xp67 (800), functional
hold buffers 447, clock buffers 669, clock dummy loads 389, taps 815.
