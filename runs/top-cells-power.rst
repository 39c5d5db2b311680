top-cells-power: where the top's cells and power go
===================================================

The top synthesizes to 40,815 standard cells and holds 50,367 of its own after routing. Sign-off gives it
80.7 mW against 4.36 mW for one partition. This record breaks both figures down, lists the wide registers
that no clock gate covers, and adds a floorplan picture. Nothing was rebuilt: every figure comes from the
databases of the top-route-5 chain (the final stage of top-signoff-6, commit 3416356) and of
channel-signoff-6, and from the sign-off folders of top-signoff-7 and channel-signoff-7, whose inputs
(``6_final.odb``, the partition's hand-off views, ``1_synth.v``) have the same hashes as these databases.

=====================  ==========================================================================
read                   files
=====================  ==========================================================================
stage databases        ``build/vtie_top`` and ``build/vtie_channel``: ``1_synth.v``, ``2_floorplan.odb``,
                       ``3_pdn.odb``, ``4_place.odb``, ``5_cts.odb``, ``5_grt.odb``, ``5_route.odb``,
                       ``6_final.odb``, ``6_final.def``, ``6_final.spef``, and the stage logs
partition views        ``build/vtie_channel/handoff/merged`` (LEF, typical and slow Liberty)
sign-off               ``build/signoff/vtie_top`` and ``vtie_channel``: ``report.json``, ``power/*.tcl``
                       and logs, ``activity/activity.tcl`` (the workload test at 0.8889 ns)
=====================  ==========================================================================

Cells by kind and stage
-----------------------

``openroad -python -no_splash -exit scripts/cell_report.py --stages build`` reads every stage database of
both levels and gives each cell of the final database to the first stage whose database holds its name. A
cell is sorted by its master (flops, clock gates, latches, ties, taps, fillers, decaps), then by the name
that the flow gives it (``flow/place.tcl``, ``flow/scan.tcl``, ``flow/cts.tcl``,
``flow/vtie_top/clocks.tcl``, ``flow/hold.tcl``, ``flow/shift_hold.tcl``, ``flow/route.tcl`` and the
resizer's own prefixes). A hold buffer counts as shift mode when every load behind it, through further
buffers, is an SI pin, a partition's ``scan_in`` pin, a lock-up latch or a ``scan_out`` port. The section
stops with an error on a missing database and on a cell added after synthesis whose name it does not know.
With ``5_grt.odb`` of the top taken away it ended with ``cell_report: missing .../vtie_top/5_grt.odb`` and
exit code 1.

The top (``fill`` is detailed routing and filling, ``route`` the global-route stage with its repairs and hold
sessions; floorplan, power grid and final columns add no cell with a signal pin)::

   kind                        synth    place      cts    route    total
   logic                       31382        0        0        0    31382
   synthesis buffers               2        0        0        0        2
   scan flops                   5894        0        0        0     5894
   clock gates                    40        0        0        0       40
   ties                            2       17        0        0       19
   lock-up latches                 0       16        0        0       16
   scan-out buffers                0        8        0        0        8
   placement buffers               0     7240        0        0     7240
   port buffers                    0      351        0        0      351
   slew and load buffers           0      384        0       82      466
   setup repair cells              0      273      189      505      967
   clock buffers                   0        0      940        0      940
   clock delay cells               0        0      106        0      106
   clock dummy loads               0        0      583        0      583
   hold buffers, functional        0        0      979       46     1025
   hold buffers, shift             0        0     1129      199     1328
   own cells in final          37320     8289     3926      832    50367
   own cells in the database   40815    45625    49541    50367    50367
   cells removed                   0     3487       13        6
   masters changed in place        0     1319     1275     1994

The floorplan adds 3,859 taps, replaces 5,894 flops by scan flops under the same names and bypasses 8 clock
gates whose enable synthesis had tied high. The final stage adds no cell and swaps the master of 9 (the hold
ECO). Filling adds 33,511 fillers and 90,803 decaps. The partition
(16,909 own cells) has 13,783 from synthesis, 655 from placement, 2,343 from the clock tree stage (651 clock
buffers, 381 dummy loads, 557 functional and 746 shift-mode hold buffers) and 128 from routing.

Three things stand out at the top:

- Timing-driven placement replaced 3,487 of synthesis's buffers by 7,240 of its own (``place*``). With the
  port, slew and setup buffers, 9,032 cells (18% of the top) are repair buffers.
- The clock-tree stage adds 2,108 hold buffers, and routing 245 more: 2,353 in all, 4.7% of the top's cells.
  They cost 0.1 mW, since most sit on scan paths or on paths that rarely toggle.
- The 583 dummy loads that the tree builder adds to balance its branches cost 0.95 mW, 4.5% of the top's
  own power.

What the section cannot tell apart:

- A hold buffer's mode comes from its loads, not from its name, since both hold sessions name their buffers
  ``hold*``. The order of the resizer's numbering (each stage's shift session starts with its ``scan_hold_*``
  buffers) agrees with the loads for every hold buffer of both levels. A functional hold buffer whose only
  load is a ``scan_out`` port would count as shift mode. The top has none.
- The resizer's own count for the top's functional hold session after the clock tree is 73 buffers
  (``Inserted 73 hold buffers``), while the database holds 976 more ``hold*`` cells from that session, and
  the area column of the same log (+0.3%) fits 976. The table takes the database.
- Within a stage, repair buffers are told apart only by prefix: the two slew repairs of the route stage both
  name their buffers ``load_slew*`` and ``wire*``, and ``place*`` covers every buffer that timing-driven
  placement kept.
- Resizing and threshold-voltage swaps change a cell's master in place, so they appear only as master
  changes per stage, not per kind. The final column's 9 are the hold ECO's swaps.
- A cell that a later stage removes and another stage creates again under the same name would count for the
  first stage. The resizer numbers its names from one counter across the sessions, so none was seen.

Power by group
--------------

``LEVEL=vtie_top CORNER=TT openroad -no_splash -exit scripts/power_report.tcl`` reads ``6_final.def`` with the
kit's LEFs, the corner's cell views, the SRAMs' one typical view and the partition's merged view of the same
corner, then ``6_final.spef`` (the same extraction as sign-off's ``parasitics/TT.spef``, whose body is
identical) and sign-off's workload activity. It sums each instance's power before it reads the functional
constraints, as sign-off does, and reads them only to find the clock cells. The clock pins' share of the
registers' and SRAMs' internal power is taken in a second sum in which every other pin of those cells is
silenced.

Top at TT (0.7 V, 25 C), the corner that sign-off used, in mW::

   group                     cells  internal  switching  leakage   total  clock pins
   clock tree                 1048     3.361      3.059    0.004   6.424
   clock dummy loads           583     0.945      0.000    0.003   0.948
   clock gates                  40     0.017      0.002    0.000   0.019
   registers                  5894     6.679      0.385    0.016   7.080      5.685
   combinational logic       31382     1.766      1.557    0.043   3.366
   repair buffers             9032     1.048      2.086    0.035   3.170
   hold buffers, functional   1025     0.024      0.028    0.000   0.052
   hold buffers, shift        1328     0.027      0.022    0.000   0.048
   SRAMs, edge queues            4    24.211      0.000    0.516  24.727     24.21
   SRAMs, burst tables           2     6.054      0.000    0.258   6.311      6.052
   partitions (Liberty view)     4     0.000      0.000    0.000   0.000
   total                    178550    44.132      7.138    0.874  52.145

The clock network of the top's own cells is the tree, its dummy loads, the gates and the registers' clock
pins: 13.1 mW of the 21.1 mW that those cells draw. Sign-off's own groups give the same split (clock 7.39,
sequential 7.09, combinational 6.72 mW, 21.19 mW in all, against 7.39, 7.08 and 6.64 mW here).

=====================  =========  =========
level                  TT (mW)    SS (mW)
=====================  =========  =========
top, own cells         21.11      17.91
top, SRAM views        31.04      31.04
one partition          4.361      3.705
=====================  =========  =========

At SS (0.63 V, 100 C) the own cells draw 15% less, and their leakage rises from 0.10 to 0.75 mW. The SRAM views
have one typical corner, so their figure does not move. The partition's figures come from the same script
on its own database with its own workload activity, and its TT figure equals sign-off's 4.361 mW.

How 80.7 mW comes about
~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: part, mW, share

   "top's own cells (clock 7.39, registers 7.09, logic 6.72)", 21.19, 26%
   SRAMs by their Liberty views, 31.04, 38%
   "SRAMs by ``power.macro_mw`` (4 x 1.5 + 2 x 2.5)", 11.00, 14%
   "partitions, 4 x 4.361 mW from their own run", 17.44, 22%
   sign-off total, 80.68, 

- The SRAMs are 52% of the figure. The kit's SRAM views charge 1.345 pJ on every edge of every clock pin,
  whether or not the SRAM is read or written, and the SRAM clocks run on every core cycle: 3.03 mW a clock
  pin, 6.05 mW for a queue SRAM (``rclk`` and ``wclk``) and 3.03 mW for a burst table. The clock pins are
  30.26 of the 31.04 mW. Sign-off then adds the specification's IR-drop figures (``power.macro_mw``) to the
  Liberty figure, so each SRAM is counted twice. Both parts are estimates from a typical-only model.
- A partition's Liberty view carries no power, so the top's own session gives the partitions nothing, and
  sign-off adds 4.361 mW for each copy from the partition's own run.
- The top's own cells draw 4.8 times one partition's. They are 3 times as many (50,367 against 16,909), 71%
  of the top's flops have no clock gate (29% behind one, against 78% in the partition), and the top's tree
  has 1,048 cells and 583 dummy loads against 662 and 381. In the partition the clock network is 2.87 of
  4.36 mW (66%), at the top 13.1 of 21.1 mW (62%).

Clock gating
------------

The top holds 40 clock gates (``ICGx1_ASAP7_75t_L``), not 44. Synthesis inferred 48 from the registers'
enables (``clockgate`` in ``flow/synth.tcl``); there is no clock-gate wrapper in the RTL. The floorplan
bypassed 8 of them whose enable synthesis had tied high: they clocked entries 2 and 3 of the four queues' head
buffers. 1,711 of the 5,894 flops sit behind a gate.

The power script lists every flop that no gate covers and whose D input comes back from its own output within
8 cells (a hold mux), grouped by register, with its clock cost: the clock pin's internal power and the
switching of the clock pin's capacitance at its clock's toggle rate. ``changes`` is the share of cycles in
which the output changes under the workload. Registers of 16 bits or more, at TT:

.. csv-table::
   :header: register (netlist name), bits, unit, clock mW, changes, change

   ``u_regs.u_core.count_q[0..23]``, 384, vtie_regs_core, 0.643, 0 to 3%, committed
   "``cfg_window``, ``cfg_ui``, ``cfg_gap``, ``cfg_split``, ``cfg_skew_limit``, ``cfg_tie_limit``", 190, vtie_regs, 0.160, 0%, committed
   ``axi_rdata``, 32, vtie_axi_slave, 0.026, 0.6%, committed
   ``u_result_port.skid_data``, 64, vtie_result_port, 0.100, 33.7%, committed
   "``u_queue0..3.head_q[2]`` and ``head_q[3]``", 456, vtie_edge_queue, 0.743, 4.1 to 4.5%, proposed
   "``head_key0``, ``head_key1``", 386, vtie_edge_queue, 0.629, 4.4%, none (see below)
   ``u_merge.last_key_q``, 56, vtie_merge, 0.091, 8.3%, proposed
   ``u_classifier.last_time``, 56, vtie_burst_classifier, 0.091, 3.3%, proposed
   ``u_measure.burst_time``, 56, vtie_measure, 0.091, 0.3%, proposed
   "``u_measure.burst_skew``, ``burst_tie``", 48, vtie_measure, 0.079, 1.0 to 1.2%, proposed
   total, 1728, , 2.654, , 

The 1,728 flops cost 2.65 mW of clock at TT (2.15 mW at SS), 13% of the top's own power. The cost of the leaf
buffers that drive them is not in this figure. Synthesis gates no register whose reset takes priority over
its enable, and none whose hold mux it shares with another register or an output, and each register above
falls under one of these. A register whose output changes in few cycles would save most of its figure.

Committed, in files that other work does not change:

- ``vtie_regs.sv``: the six wide configuration registers take the reset into their write enable
  (``if (!cfg_rst_n || write) q <= cfg_rst_n ? value : 0``).
- ``vtie_axi_slave.sv``: the read data register the same way, with ``read_done``.
- ``vtie_regs_core.sv``: each event counter loads only on an event, a clear or the reset. Without an event or a
  clear, ``count_next`` returns the count unchanged.
- ``vtie_result_port.sv``: the skid register loads on a pop instead of whenever it is empty. Its value is used
  only while ``skid_valid`` is set, and only a pop sets it, with the same head word in both forms. This is the
  only change that is not equal register for register.

Each module through the synthesis script's steps (Yosys with the slang front end, ``clockgate -min_net_size
8``): 1,102 flops gated in ``vtie_regs`` with its submodules (496 before) and 1,152 in ``vtie_result_port``
(1,088). ``equiv_simple`` and ``equiv_induct`` prove ``vtie_regs`` with its submodules equal to the previous
RTL register for register. For ``vtie_result_port`` a bounded check from the reset state held for 12 cycles,
and induction did not close without an invariant on ``skid_valid``. The whole top synthesizes (``flow/stage.py
vtie_top synth``) with 80 clock gates, against 48. ``signoff run signoff/vtie_top.toml --only design,bench``
passed (24 of 24 bench items, 2,000 records per 1,000 cycles, trigger latency 6 cycles, no record dropped).
No layout was built with these changes, so their saving (up to 0.93 mW of the clock cost above, less the new
gates and their delay buffers) is not measured.

Proposed for the files that other work changes. Each change was made on a private copy, and each module
alone gains the gates named, and is proven equal to the present RTL register for register:

=====================  ====================  =================================================================
unit                   register              change
=====================  ====================  =================================================================
vtie_burst_classifier  ``last_time``         own block: ``if (strobe[0] | strobe[1]) last_time <= strobe[1] ?
                                             mrg_time1 : mrg_time0``. Gates 56 more flops.
vtie_merge             ``last_key_q``        ``if (|select_valid_q) last_key_q <= select_valid_q[1] ?
                                             select_key_q[1] : select_key_q[0]``, leaving ``last_key`` as it
                                             is. Gates 56 flops.
vtie_measure           ``burst_time``,       ``burst_time`` loads ``stage4_start_time`` on ``opened0 |
                       ``burst_skew``,       opened1``. ``burst_skew`` loads on ``opened0 | opened1 |
                       ``burst_tie``         stage4_dq_member[0] | stage4_dq_member[1]`` and ``burst_tie`` on
                                             the ``stage4_data_member`` bits instead, since ``grow`` returns
                                             the maximum unchanged without a member. Gates 104 flops.
vtie_edge_queue        ``head_q[2]``,        load enable ``head_pop[0] | head_pop[1] | (insert_valid &
                       ``head_q[3]``         ~head_valid_q[entry])``. ``head_pop`` is the merge's late loop
                                             signal, so the gate's enable check falls on the critical path
                                             (the reason ``head_key0`` and ``head_key1`` stay ungated). Not
                                             tried on a copy, and a timing run must decide it.
=====================  ====================  =================================================================

``head_key0`` and ``head_key1`` are entries 0 and 1 of the queue heads, left ungated on purpose by
``flow/synth.tcl`` because their enable check lost 175 ps. No change is proposed there.

What became of the proposals: the changes to ``last_time``, ``last_key_q`` and the burst fields were committed
(ec40c30) and are all taken back. ``last_time``'s gate launched it 12 ps late into the classifier's gap compare
(commit 825b807). With ``last_key_q`` and the burst fields gated, the top's flat synthesis mapped the whole
netlist differently (41,970 cells against 43,026), and setup after placement repair read -98.8 ps against
-10.7 ps for the same flow on the ungated RTL (second build of the revised top, against top-route-6). The
worst paths were the measure unit's 56-bit subtracts and the merge's key compares, now ripple chains of MAJ
cells that the gating itself does not touch. A delay target for ABC's mapper (``&nf -D``) at 450 ps and at
300 ps gave the same netlist, since the mapper's default is already its best delay. The ungated RTL is the
one of top-route-6, so that the top starts from a mapping known to close after placement; the clock power
that the three groups would save (about 0.26 mW at TT by the table above) is left. ``head_q[2..3]`` was not
tried.

Floorplan picture
-----------------

``runs/vtie_top_floorplan.png`` (900 x 584 px) was made by ``make runs/vtie_top_floorplan.png``, which runs
``scripts/floorplan_picture.py`` on ``build/vtie_top/6_final.odb`` of the top-route-5 chain. It shows the four
partitions, the six SRAMs (Q0 to Q3 the queues, T0 and T1 the burst tables), the top's standard cells by RTL
unit, the clock tree, and the pins by group outside the die edge, with a legend. Routing and power straps are
left out. Only 4,103 of the 50,367 cells carry a hierarchy prefix, since synthesis flattens the design and
names each flop after the top-level wire it drives. A flop named after a top-level wire takes the unit whose
output port drives that wire in ``vtie_top.sv``, and every other cell the commonest unit among its loads, or
else among its drivers. 301 cells, mostly buffers between the lane ports and the partitions, have no unit.

Not measured and weaknesses
---------------------------

- The timer takes no activity on the outputs of the SRAMs and the partitions, and the pins fed from them keep
  none either (680 pins of the top, besides 1,340 that the workload never toggles). Sign-off's figure, which
  this one matches within 0.4%, leaves out the same switching, among it the partitions' record buses into
  the queues (about 1.7e8 toggles a second a bit). How much that is was not measured. The queue SRAMs' read
  data toggles in under 1% of the cycles of the workload, so the SRAM read path is hardly exercised.
- The activity comes from a simulation without delays, so glitch power is left out, as sign-off notes.
- SRAM power rests on the kit's typical-only SRAM views and is an estimate at every corner.
- The ungated registers were found structurally: a hold mux deeper than 8 cells, or an enable folded into an
  adder (as in the counters), is found only when the output comes back within that depth.
- ``cell_report.py --stages`` is not part of ``make own-checks``, whose command line was left as it is.
- The README does not show the new picture yet.
