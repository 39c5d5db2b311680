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
