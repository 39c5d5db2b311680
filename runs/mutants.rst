Mutation check: the survivors of commit aaacc8c
===============================================

On commit aaacc8c the sign-off mutation check (``signoff run signoff/NAME.toml --only mutants``) passed
its bars at both levels, with seven survivors at the top and five in the partition. Each survivor that
a new test catches was applied by hand to a copy of the RTL, and the bench run that should see it was
repeated through ``signoff run ... --only design,bench``. The same runs pass on the unmutated RTL.
Where no legal input shows a mutant at a port, the reason is worked out from the RTL below. The tests
are new or extended cases of the case generator, regenerated into the bench's case files. The bench
keeps its twelve runs, and the new case ``rejoin_drain`` joins the run ``+test=errors,rejoin_order``.

Survivors caught by new tests
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 48

   * - Survivor
     - Mutant
     - Run (plusargs), case
     - What the case checks, and what the mutant gave
   * - top 29 (all)
     - ``vtie_measure.sv:75``, ``stage4_magnitude0[23]`` stuck at 1 in ``second > first`` of
       ``after1_tie``
     - ``+test=corners``, ``corners``
     - The three write bursts whose data strobe edges leave the merge in pairs carry TIE of up to
       90 TU, the largest right after a smaller one. The table check reads each burst's largest TIE.
       Mutant: ``table entry 11 word 3 reads 00003200, expected 00005a00``.
   * - top 93 (control)
     - ``vtie_edge_queue.sv:189``, the write buffer, SRAM and pending read terms of ``queue_holds``
       stuck at 0 in ``u_queue2``
     - ``+test=errors,rejoin_order,rejoin_drain``, ``rejoin_drain`` (new)
     - Channel 2 rejoins with 63 edges stepped back below its last queued edge, while two holders let
       its queue go in batches of six. Each batch empties the head for one cycle while the SRAM still
       holds records. Every stepped edge must be dropped as late. Mutant: ``LATE_DROP 2`` reads 16
       against 63, and stepped edges leave the merge.
   * - top 98 (control)
     - ``vtie_record_decode.sv:253``, ``stat_time_error`` of ``u_channel2`` stuck at 0
     - ``+test=errors,rejoin_order,rejoin_drain``, ``errors``
     - Channel 2 gets an implausible time in block 3, ahead of its control-bit error. Mutant:
       ``TIME_ERR 2`` (0x128) reads 0 against 1.
   * - partition 27 (all)
     - ``vtie_deskew.sv:174``, ``lose`` stuck at 0 for a mismatched pair in ALIGNED
     - ``+test=errors,rejoin_order,rejoin_drain``, ``errors``
     - ``STATUS`` is read while channel 1 hunts after the mismatched pair of block 4, and its bit must
       be 0. Mutant: ``register 00c reads 000c000f, expected 0000000d``.
   * - partition 94 (control)
     - ``vtie_deskew.sv:146``, ``hold_count == HOLD_LIMIT`` stuck at 1 for ``drop1``, which marks
       lane 1 behind on every counted lane 0 pop of a hold on lane 1
     - ``+test=align,single_lane_align``, ``align``
     - Channel 3 holds a false ALIGN on its lagging lane 1, then lane 0 stops for 8 words and ends the
       hold, and lane 0's ALIGN is held with lane 1's about 17 words back. The hold must give up and
       the channel realign one pair later. Mutant: the pair is accepted and channel 3's records leave
       early (``result 3700 is b0000af3, expected c0000000``).

The align case's new segment depends on the lane phases and the crossing latency. It was checked
against 20 phase settings of channel 3's lanes, with the unmutated RTL passing and the mutant failing
in each, and lane 1's ALIGN lies 5 words beyond the hold window. ``rejoin_drain`` was checked in the
same way against 24 phase settings of channel 2 and the holders.

Partition survivor 93: caught by the partition bench only
---------------------------------------------------------

``vtie_record_decode.sv:268``, ``base_load`` inverted for ``base_polarity``. The confirmed candidate
leaves with the polarity of the word that stood in the check stage one cycle earlier. The partition
bench (``tests/run_channel_bench.py``) catches it in the case ``channel_plus`` (``record of slot 745 has
the polarity of another slot``), and ``channel_minus`` passes. The sign-off check of the partition runs
only the top bench, and at the top the merge output's polarity drives nothing, so no top port shows a
record's polarity. The mutant therefore stays a survivor of that check. It counts there only if the
partition bench is given to the partition's sign-off configuration as an extra bench, which this work
did not do. A trial on a copy did so, with both of the bench's instances at the default
``LANE_FIFO_DEPTH``, because the mutated netlist has no parameter, and with its ``wait`` on the lane
resets replaced by a poll, because sign-off's split Verilator build does not compile that ``wait``. The
check then caught the mutant in ``channel_plus``, and the partition's control draw rose to 18 of 20 (85%
by the design's own bench alone, which is what binds at a release).

Survivors that no test can catch
--------------------------------

Top 6 (all)
   ``vtie_elastic_buffer.sv:44``, bit 1 of the synchronized read pointer of ``u_channel0.u_lane1_buffer``
   inverted in its Gray-to-binary conversion. The two low bits of the read index flip, which moves the
   lead that the full flag compares by 1 or 3. The flag changes only where the lead is 45 to 51 words.
   A lane fills only while the deskew holds its ALIGN, for at most 12 counted pops of the other lane plus
   that lane's uncounted backlog, which keeps the lead below about 35 words. With both sides of a
   buffer out of reset, no run of the bench exceeds 19. The lead passes 48 only while the read side is
   in reset and the write side is not yet, and the words written then are dropped by the write-side
   reset that follows within three lane cycles and are never read.

Top 21 (all)
   ``vtie_measure.sv:367``, reset value of ``stage4_dq_member[0]`` set to 1. It adds one DQ edge and a
   magnitude to the burst counts and maxima in and right after a reset. A burst that opens reloads every
   one of them, and after a reset the classifier starts outside a burst, so no burst can close, and no
   summary can be written, before one has opened.

Top 104 (control)
   ``vtie_regs_core.sv:150``, the counters' load enable forced on. Without an event or a clear,
   ``count_next`` returns the count unchanged, so every forced load writes the value already held.

Partition 95 (control)
   ``vtie_elastic_buffer.sv:109``, ``head_valid`` of the lane 0 buffer not cleared by the read-side
   reset. During that reset the deskew is held in HUNT and pops every head, so the stale words are
   discarded. They stop once the cleared write pointer has crossed, about 9 ns after the reset falls. The
   only trace left is lane 0's empty counter, which restarts then and reaches its limit about 23 ns after
   the fall. After the shortest lane reset (16 ns) lane 0's first word reaches the head no earlier than
   about 24 ns after the fall, so the deskew pops the same words with or without the mutant. The margin is
   one to two core cycles, and a lane reset shorter than the specified minimum could show the mutant.

Partition 106 (control)
   ``vtie_record_decode.sv:366``, ``aligned_delay`` without reset. It shifts in ``aligned``, which the
   reset clears in its first cycle, so all three bits are 0 after three cycles of a reset of at least 16.
   The difference is confined to the partition's ``stat_aligned`` in the first three cycles of a block
   reset. At the top the queue input registers that sample it are held in reset in those cycles, because
   the partition's reset is the top's ``core_rst_n`` one cycle later, and the partition's ``stat_aligned``
   during a reset is not specified.

Top 109 (control)
   ``vtie_axi_slave.sv:164``, ``rdata_q`` kept through reset. Unlike the others it does change a port.
   ``axi_rdata`` keeps the last read data after a reset until the next read completes, while
   ``axi_rvalid`` is low, and ``rdata_q`` is loaded in the same edge that raises ``axi_rvalid``.
   *Vestry-TIE interface* gives ``axi_rdata`` no value while ``axi_rvalid`` is low, so a test that checks
   only the specification cannot catch it. A rule that read data are 0 after reset would make it
   testable.

Final check
-----------

``signoff run signoff/vtie_top.toml --only mutants`` and ``signoff run signoff/vtie_channel.toml --only
mutants``, each from the branch's own checkout, after the three test commits::

   vtie_top      all      pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   vtie_top      control  pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   vtie_channel  all      pass 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   vtie_channel  control  pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The same two checks were run on a checkout of aaacc8c for the first column below.

=====================  ===========================  ===========================
draw                   aaacc8c                      after the new tests
=====================  ===========================  ===========================
top, all               27 of 30 (6, 21, 29)         28 of 30 (6, 21)
top, control           16 of 20 (93, 98, 104, 109)  18 of 20 (104, 109)
partition, all         29 of 30 (27)                30 of 30
partition, control     16 of 20 (93, 94, 95, 106)   17 of 20 (93, 95, 106)
=====================  ===========================  ===========================

The draw did not move, and the survivors left are the ones listed above. The run ``+test=errors,
rejoin_order,rejoin_drain`` takes 5,177 core cycles against 4,047 before, and the other runs are
unchanged. The whole bench takes 16 s in ``--only design,bench``.

Not covered
-----------

- The partition's sign-off bench lists its own twelve runs, which leave out the cases appended to the
  top's runs (``burst_last_beat``, ``single_lane_align``, ``rejoin_order``, ``rejoin_drain``). The
  partition survivors above needed none of them.
- The partition bench passes both its cases on the final commit. Coverage, gate-level simulation and the
  rest of sign-off were not run on these commits.

Top survivor 26 after the clock-gating change
---------------------------------------------

Commit ec40c30 loads the wide burst fields (``burst_time``, ``burst_skew``, ``burst_tie``) only when a burst
opens or a member edge arrives, and removes ``after1_time``. Since then ``after0_time`` feeds only the summary
that is written when a pair closes a burst with its slot 1 strobe edge. The top's mutation check after that
change reported one new survivor::

   survivor 26 (all): rtl/vtie_measure.sv:438: u_measure.after0_time[10] stuck at 0 (Yosys's $mux, pin Y, bit 10 of 56)

The mutant clears bit 10 of *t_ref* in a summary closed from slot 1. A ``$display`` on a copy of the RTL
showed where such closes happen in the bench. The runs ``errors``, ``frontend``, ``wrap`` and ``workload``
have some with bit 10 set, but the first three never read the burst table and ``workload`` reads only its
first and last four entries. In ``counters``, ``merge`` and ``trigger`` every one has bit 10 clear, and
every burst of ``burst_last_beat`` closed from slot 0.

The case ``burst_last_beat`` now has a fifth closed burst, a write burst of four data strobe edges with a
postamble edge one UI after the last. Its last beat has one DQ edge, on channel 1, whose key is 300 TU
ahead of the postamble edge. Channel 2 stands on a marker key between the last data strobe edge and that DQ
edge until six slots after the postamble edge, so that both edges are queued when it moves on. They leave
in one pair, the DQ edge in slot 0 and the closing strobe edge in slot 1. Data edge 0 lies 0x5c3 TU off the
sample grid, which gives the summary a *t_ref* of ``0x4021a609``. The case's own check, which does not use
the model, requires the DQ edge to be inside the burst and counted in its summary, and the table check after
the last swap reads all five summaries.

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 48

   * - Survivor
     - Mutant
     - Run (plusargs), case
     - What the case checks, and what the mutant gave
   * - top 26 (all)
     - ``vtie_measure.sv:438``, ``after0_time[10]`` stuck at 0
     - ``+test=trigger,burst_last_beat``, ``burst_last_beat``
     - The held burst's summary, closed by a slot 1 strobe edge behind a DQ edge of the last beat.
       Mutant: ``table entry 4 word 0 reads 4021a209, expected 4021a609``.

The pair depends on lane phases and crossing latency. The display showed the close in slot 1 with the DQ
edge in slot 0 for the committed lane phases and for 15 random phase settings of the four channels. The
unmutated RTL passed and the mutant failed with the message above in all 16.

The mutant was applied by hand to a copy of the RTL and run through ``signoff run signoff/vtie_top.toml
--only design,bench``::

   FAIL  bench        23 of 24 items passed, 12 s
           fail run/test=trigger,burst_last_beat: BENCH FAIL

The unmutated RTL passes the same command with ``design`` 14 of 14 and ``bench`` 24 of 24. The partition's
sign-off bench has the same run, and ``signoff run signoff/vtie_channel.toml --only design,bench`` passes 17
of 17. The mutation check was then run once from the branch's own checkout at commit 055a1f3::

   vtie_top      all      pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   vtie_top      control  pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Its list of mutants gives 26 as caught by ``test=trigger,burst_last_beat``. The survivors left are 6, 21, 104
and 109, explained above. The first column below is taken from the survivor list of the check after the
clock-gating change, which this work did not run again.

=====================  ===========================  ===========================
draw                   after the clock gating       after the held burst
=====================  ===========================  ===========================
top, all               27 of 30 (6, 21, 26)         28 of 30 (6, 21)
top, control           18 of 20 (104, 109)          18 of 20 (104, 109)
=====================  ===========================  ===========================

The case grows from 199 to 210 slots and from 84 to 100 expected results. The partition's mutation check,
coverage, gate-level simulation and the rest of sign-off were not run on this commit.

After the burst fields and the merge's last key were ungated again
------------------------------------------------------------------

The gating of commit ec40c30 in ``vtie_measure.sv`` and ``vtie_merge.sv`` was taken back for timing (see the
record of top-route-7), which restores ``after1_time`` and the RTL of both files as they were before it. The
top's mutation check was run again on that RTL (``signoff run signoff/vtie_top.toml --only
lock,design,mutants``)::

   PASS  mutants      2 of 2 items passed, 142 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are 6, 21, 104 and 109, the same four as above, so no new test was needed. The bench was
not changed. The partition's RTL is untouched by this, and its check was not run again.

Release 1.1: the patched partition
----------------------------------

On the patched RTL of release 1.1 the partition's control draw of ``signoff run
signoff/vtie_channel_eco.toml`` left the mutant ``hold_count == HOLD_LIMIT`` stuck at 1 for ``drop1``
(the partition 94 above) alive. The ``align`` segment that caught it stops lane 0 for 8 words, which is
now a stall, and lane 0's ALIGN is one of the two words discarded after the restart, so the hold that
showed the mutant no longer happens. A trial on channel 1 of the case ``lane_restart`` (run
``+test=lanestop,lane_restart,lane_restart_mirror``) now catches it: a false ALIGN on lane 1 is held
while lane 0 delivers in runs between stops shorter than a stall, a stall then ends the hold, and lane
0's ALIGN is held with lane 1's about 20 words back, so the hold must give up. Mutant: ``result 2425 is
90000332, expected a0000333``. It passed and the mutant failed at 64 phase settings of channel 1's
lanes. The partition then caught 30 of 30 mutants and 17 of 20 in control, with 1.0's survivors 93,
95 and 106 left (94, 96 and 107 in the patched draw), and the top 28 of 30 and 18 of 20, with the same
survivors as 1.0. The trial runs on channel 1 only, so at the top the mutant drawn in another channel
instance would not be caught.


Second ECO round
----------------

The RTL of the second round changes the draw, and the same survivors come back under new numbers.
``signoff run signoff/vtie_channel_eco.toml`` and ``signoff/vtie_top_eco.toml``, each with ``--only
lock,design,bench,coverage,mutants`` on the patched sources::

   vtie_channel_eco  all      30 of 30 caught (3 others proved equivalent)
   vtie_channel_eco  control  18 of 20 caught, survivors 94 and 96
   vtie_top_eco      all      28 of 30 caught, survivors 7 and 21
   vtie_top_eco      control  18 of 20 caught, survivors 104 and 110

Partition 94 is ``base_load`` inverted for ``base_polarity`` (93 above), and 96 is ``head_valid`` of the
lane 0 buffer not cleared by the read-side reset (95 above). Top 7 is the Gray conversion of the lane 1
read pointer in channel 0 (6 above) and 110 is ``rdata_q`` kept through reset (109 above), with 21 and
104 unchanged. For 96 the explanation above holds with one change: lane 0's empty counter now stays at
0 through the lane reset and restarts at its release, so the mutant leaves no trace in it either. The
``drop1`` mutant of release 1.1 (95 in this draw) is caught by the same ``lane_restart`` trial. The
partition bench's new cases do not run in the sign-off check, which runs only the top bench.
