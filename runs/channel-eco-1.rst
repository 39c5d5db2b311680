channel-eco-1: functional ECO of the routed partition
=====================================================

The ECO of release 1.1 repairs two faults of ``vtie_channel`` on the routed partition of release 1.0
(the final database of commit 7e0b3d5's flow, rebuilt from an empty ``build/``):

* A stopped lane clock that restarts delivers the word in its port register and the word held on its
  pins, both captured before the stop. The deskew hunted on them, held an ALIGN among them and paired it
  with the other lane's next ALIGN, so records spliced from two slots left the partition. The deskew
  now discards the first two words that a lane delivers after a stall, and starts the two again on a
  stall during the discard (``eco/deskew_restart.patch``).
* The offset, guard and ``MAX_STEP`` registers loaded their inputs in every cycle, so a record still in
  the decode after ``cfg_enable`` fell could leave with its time torn between two offsets. They now load
  only while ``cfg_enable`` is 1 (``eco/config_hold.patch``).

The bench patches add a test of each fault. Each fails on the 1.0 RTL and passes on the patched RTL:

.. list-table::
   :header-rows: 1

   * - Test
     - 1.0 RTL
     - patched RTL
   * - ``+test=lanestop,lane_restart,lane_restart_mirror`` (sign-off bench)
     - ``3 cases, 23 errors``, spliced results
     - ``3 cases, 0 errors``
   * - ``channel_restart_plus``, ``channel_restart_minus`` (partition bench)
     - ``BENCH FAIL``, records never sent (spliced)
     - ``BENCH PASS``
   * - ``channel_config`` (partition bench)
     - ``BENCH FAIL``, offsets written while disabled
     - ``BENCH PASS``

The double stop (a lane clock that restarts for one edge and stops again) was found by a probe of the
first repair, which ignored a stall during the discard and still spliced records. The RTL was extended,
and the lane-restart cases gained double stops that fail on the first repair (``channel_restart_minus``
``BENCH FAIL``, sign-off bench ``3 cases, 5 errors``). Every 1.0 run passes on the patched RTL and no
expected result of a 1.0 case changed: the 1.0 case files regenerate byte for byte from the patched
generator. The ``lanestop`` run carries the new cases, so its cycle count grew from 3,049 to 8,581.

Patch
-----

``eco/patch_netlist.py`` compares the next state of every register and the enable of every clock gate of
the resynthesized netlist with the 1.0 netlist on 1,024 random input patterns, and stops when a change
falls outside ``eco/expected_changes.txt``. That comparison is not a proof: the sign-off ``equiv`` check
is. It found 38 changed endpoints, 5 new ones and 27 listed ones that it could not tell apart:

* the deskew's state, hold counter, behind marks and empty counters, and the four new restart flops;
* ``pair_edge``, ``pair_marker``, ``pair_align``, ``pair_start`` and ``pair_stop``;
* each elastic buffer's read side, cut at the pop: ``head_valid``, the read index and address, the read
  pointer register and the enable of the head word's clock gate. The head word's storage select is not
  copied, because its function does not change;
* a new clock gate on the 100 configuration registers.

The cones of those endpoints were copied from the new netlist (332 cells, synthesis buffers passed
through), the four new flops were added as scan flops ahead of ``u_deskew.state[0]_reg`` in its chain,
and the clock gate was replaced by a hold multiplexer in front of each register, so that the clock tree
is unchanged. 282 cells of the old cones were swept.

The first placement of the multiplexers took their enable and its complement straight from the port, two
nets of 100 loads each. Repair on placement parasitics buffered them with a clock inverter, and the final
stage's report after routing read::

   worst slack max -65.8
   tns max -2556.0
   worst slack min -0.2
   eco_cell_176/A2                       320.00  326.37   -6.37 (VIOLATED)

The enable now fans out in eight groups of about 13 registers in x order, each with a buffer and an
inverter, behind one buffer on ``cfg_enable``. A second session repairs the added cells on the extracted
wires and routes what it changed (one threshold-voltage swap), and the frozen flow's extraction,
shift-mode hold ECO (no cell added) and final stage follow.

=====================================  ================  ===================
Figure                                 1.0 partition     patched partition
=====================================  ================  ===================
Setup, sign-off (func, SS)             +19.1 ps          +4.0 ps
Hold, sign-off (worst, shift at FF)    +0.3 ps           +1.5 ps
Cell area, sign-off (no taps)          2,780.7 um2       2,805.2 um2
Utilization, with taps                 57.4%             57.92%
Cells added, removed, resized          n/a               557, 282, 3
Nets routed again                      n/a               2,130
Static IR drop                         0.10%             0.11%
=====================================  ================  ===================

The worst setup path is now ``cfg_offset[29]`` to ``u_record_decode.offset[29]_reg``, whose input budget
of 600 ps leaves the multiplexer little room. The first detailed route of each session ended with 154 and
177 violations that its later iterations did not reduce, and the next session's route cleared them
(0 violations, DRC clean in sign-off).

The first sign-off of the partition's ECO configuration (channel-eco-signoff-1) failed ``frozen`` only::

   fail clock_tree: 4 changes: u_deskew.restart0[0]_reg (added), u_deskew.restart0[1]_reg (added), ...
   fail listed: 1 frozen.except names that match no change: restart*_reg*

The ``except`` entry now names the flops as sign-off prints them (``u_deskew.restart*``). Its mutation
check left one control-draw survivor that the 1.0 bench caught, ``hold_count == HOLD_LIMIT`` stuck at 1
for ``drop1``, because the 1.0 test's lane stop of 8 words is now a stall whose first two words are
discarded. A new lane-restart trial catches it (``runs/mutants.rst``). The second sign-off, with
``--record``, gave SIGNOFF PASS with 29 checks passed (channel-eco-signoff-2), the fault entry of the
endpoint check included. The 1.0 partition of this build, which the ECO starts from, also gave SIGNOFF
PASS again (channel-signoff-16), with figures within 0.1% of channel-signoff-14 (cell area 2,781.2
against 2,780.7 um2, wire length 75,861 against 75,827 um), so the rebuild is close to but not exactly
the layout of release 1.0.

A probe of the patched RTL found one case that the patch makes worse, listed in the specification under
the false-ALIGN weakness: with a false ALIGN held on lane 1, a lane 0 stall whose ALIGN is one of the two
discarded words leaves lane 1's ALIGN of that slot in its backlog, where it is held and paired with lane
0's next ALIGN 24 slots later. It needs a corrupted word, and no test covers it.

The top
-------

The top of release 1.0 was rebuilt from an empty folder on the same inputs as top-route-10. Its final
stage made other swaps (5 clock leaves and 134 cells for hold, against 53 leaves on top-route-10), and its
slow-corner session read +4.5 ps on the merge loop. The top's own database is not changed by the ECO.
``make eco`` copies it beside the patched partition and merges its GDS with the patched partition's GDS.

The first sign-off of ``signoff/vtie_top_eco.toml`` (top-eco-signoff-1) passed every check of the layout,
timing included (setup +4.5 ps at SS, hold +1.7 ps in shift mode at FF), and failed in two places::

   ERROR frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself
   ERROR faults       4 of 6 items passed, 908 s
           error queue_turned_away: the command fails without the fault: what():  basic_ios::clear: iostream error
           error divider_reset: the fault's build failed, which is no catch

A byte copy of the frozen top as the final database gave the same refusal (top-eco-signoff-2, stopped
after it). ``make eco`` now writes the top's ECO database from the frozen one by reading the patched
partition's abstract as a library of its own and moving the four partition instances onto it. Pins and
outline are the frozen partition's, so nothing is placed or routed again, and ``frozen`` compares the two
databases. The floorplan fault names the placed top under ``needs``, since sign-off's copy of a project
over 3 GB leaves out large built files, and the four-state fault only refreshes the patched copy from the
project that sign-off has already patched, where it had applied the patch a second time. The third
sign-off is top-eco-signoff-3. It gave SIGNOFF PASS with 31 checks passed,
the ``frozen`` table of 26 items among them (no cell added, removed or moved, no net rerouted), and every
fault caught: setup +4.5 ps at SS (``u_merge.select_valid_q[0]_reg`` to ``u_queue2.ev_queue_drop_reg``),
hold +1.7 ps in shift mode at FF, clock slew 45.9 ps, IR drop 0.86%, 81.94 mW.

