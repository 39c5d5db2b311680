top-route-6: the first top with the revised shift clock and outline
=====================================================================

The top was rebuilt from synthesis on commit d100e90's RTL with the review fixes R7 and R8, the clock
gating of the configuration registers, counters and result skid register, and the revised shift
clock (the later gating of the merge's last key and the measure unit's burst fields is not in it); its flow files are those of commit 8cc0e16 except for the hold pad, which it ran in its first
form. It read the early views of the revised partition's clock-tree database before the cut of the
partition's input budget (channel-signoff-8 describes it), so this run is a development run and was
not taken to sign-off. Every stage ran on 8 threads.

Floorplan and placement
-----------------------

The new outline (die 350.64 x 175.32 µm, 1.08 µm margins) placed the partitions 88.992 µm apart,
with channels of 8.83 µm, and passed the floorplan check. The early sign-off check of the
floorplanned top first failed::

   FAIL  constrained  18 of 19 items passed
         fail clock/shift: 8 register clock pins have no clock: u_channel0/lane0_clk, ...

The partition views mark the lane clock pins as clock pins, and in ``shift`` nothing carried a clock
there any more. The shift constraints now declare the lane clocks in that mode too; they clock no
register, since the partitions deselect them. The check then passed. Placement reached 31,329 µm²
(52.0% with SRAMs and partition outlines) and -10.7 ps of setup before the tree.

Clock tree
----------

The partitions' ``core_clk`` pins now hang on the core clock mux output through repeater chains. With
the partition's longer core latency (265.8 ps) the chains alone put the partition registers at
514.7 ps, so the top's own tree was delayed behind them::

   cts: core_clk registers at 366.5 ps, partition registers at 514.7 ps, cfg_clk registers at 518.9 ps
   cts: core_clk registers at 523.3 ps, partition registers at 514.7 ps, cfg_clk registers at 479.6 ps
   cts: u_channel0 registers at 535.6 ps after 1 delay buffers
   cts: u_clock_reset.u_cfg_clock_mux.u_clock_mux shift input at 184.9 ps after 4 delay buffers,
        goal 189.0 ps (divider output at 145.2 ps, core_clk registers at 523.3 ps, cfg_clk registers at 479.6 ps)

The core clock mean rose by about 50 ps against top-route-5 (477.6 ps flat), which leaves about
15 ps to the 590 ps insertion cap for the latest register if the spread stays as before. The stage
took 38.9 minutes and ended at 31,609 µm² (52%).

Routing stage
-------------

Setup repair after global routing stopped at -16.3 ps (989 endpoints), and the slow corner alone
read -59.0 ps on the repaired database::

   u_classifier.remaining[5]_reg/D   -59.02 (VIOLATED)
   edge_read[1]_reg/D                -56.15 (VIOLATED)
   res_valid_reg/D                   -45.20 (VIOLATED)
   u_result_port.skid_valid_reg/D    -27.65 (VIOLATED)
   u_queue0.watermark_entered_q_reg/D -21.17 (VIOLATED)

- Classifier: ``last_time`` (ungated in this run) launched 12 ps after the capturing registers, and
  its copy into ``previous_time`` needed hold delay, which the functional hold repair put as one
  hold buffer (HB4xp67, 125 ps at SS) on the net that also feeds the gap compare. Not fixed yet; the
  fix is to keep hold buffers of such copies off the shared net, as the shift-mode hold repair does
  for SI pins. A later RTL change that moved ``last_time`` into a gated group of its own was undone
  before it reached a layout run (commit 825b807, whose message wrongly names this run's register as
  gated), to keep the gap compare out of the gated tree, as the merge's head keys are.
- ``res_valid``: a hold buffer of 152 ps (HB4xp67) sits on the ``res_ready`` path, whose input is
  budgeted 490 ps from the mean clock arrival; the mean moved 50 ps later while the register's own
  clock did not. Not fixed yet.
- Queue ``watermark_entered``: a path of 19 cells from the merge's select register, which the queue
  order check of R8 lengthened. Not fixed yet.

Functional hold after routing missed only at ``scan_out[7]`` (-66.5 ps), a port that the functional
constraints time but sign-off leaves out as inserted after synthesis. Shift-mode hold after the
repair held everywhere but one SI pin (-10.4 ps at ``u_classifier.previous_time[48]_reg/SI``).
Detailed routing followed; its result is given below.

Detailed routing cleared every violation, so the new outline routes::

   [INFO DRT-0199]   Number of violations = 14640.
   [INFO DRT-0199]   Number of violations = 1926.
   [INFO DRT-0199]   Number of violations = 1026.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The routing stage took 118.6 minutes, of which detailed routing 64 minutes (peak 30.3 GB).

A second build of the top was started from synthesis on commit da8733e, beside the signed-off
partition of channel-signoff-9: the classifier's ``last_time`` ungated, the merge's last key and the
measure unit's burst fields gated, and the top's functional hold repair giving each failing register
input on a shared net a hold buffer of its own. It passed placement (12.6 minutes). Its clock-tree
stage balanced the partitions at 514.6 ps and the top's registers at 518.2 ps, and its setup repair
started from -143.8 ps at ``u_merge.select_key_q[71]_reg/D`` (1,600 endpoints), against -83.9 ps at
``u_regs.u_core.count_q[8][1]_reg/D`` in this run. The session ended before that repair finished, so
the cause of the merge path and the effect of the hold change are not known yet.

What was not run: the final stage, GDS, sign-off, the flat timing and the cell report of either top.
