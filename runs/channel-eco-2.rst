channel-eco-2: second round of the partition's functional ECO
===============================================================

The ECO of release 1.1 left two cases of its own faults open in ``vtie_channel``:

* A lane clock that stops at the second or third rising edge after a lane or block reset leaves a word
  in the port register and a word on the pins that the lane has not written yet. The restart state of
  release 1.1 started its two-word discard only from ``RUNNING``, so a lane in ``FRESH`` kept those words
  after the restart, an ALIGN among them was held and paired with the other lane's next ALIGN, and
  records spliced from two slots left. The empty counters now restart with the lane's reset, a stall in
  ``FRESH`` also starts the discard, and the deskew hunts until each lane has delivered its first word
  after a reset, which a lane in reset gave before through its saturated counter
  (``eco/deskew_reset_stop.patch``).
* The configuration registers loaded in every cycle in which ``cfg_enable`` was 1, so an enable within
  8 cycles of a fall loaded the new offset, guard and ``MAX_STEP`` while records of the earlier period
  still passed the stages that read them. The channel's enable register and the configuration registers
  now load only while no record of an earlier period is in the decode (``eco/config_drain.patch``). The
  condition is a net of its own (``config_ready``), so that the hold multiplexers take ``cfg_enable`` at
  their last gate.

A first trial of the deskew change restarted the empty counters without the hunt term. The partition
bench then failed ``channel_minus`` with spliced records: after a lane reset the deskew held the other
lane's ALIGN while the reset lane was still empty, and paired it with the reset lane's next ALIGN, 24
slots later. The hunt term restores the behaviour of release 1.1 there.

Tests
-----

The partition bench gains two cases (``eco/bench_reset_stop.patch``, ``eco/bench_short_disable.patch``).
``channel_reset_stop`` has 16 trials at a skew of -8 words: a lane reset of 12 lane cycles or a block
reset of 16 core cycles, either lane, a stop after the second or third rising edge with the ALIGN on the
pins or in the port register, and a restart 3 to 9 slots before the other lane's next ALIGN. The resume
slot of each trial comes from the reference model. ``channel_short_disable`` has 60 trials: the offset,
guard and ``MAX_STEP`` change 1 to 4 core cycles after the fall, ``cfg_enable`` rises 0 to 4 cycles after
the change, and each of the 20 combinations runs with the fall moved by 0, 1 and 2 cycles. The checker
expects the set in force before the fall on every record or marker that leaves up to 8 core cycles
after it, and the new set on every later one.

.. list-table::
   :header-rows: 1

   * - Case (partition bench)
     - release 1.1 RTL
     - patched RTL
   * - ``channel_reset_stop``
     - ``BENCH FAIL``, 390 errors: ``record 01000113089abcde was never sent with offset 000056789abcde
       (spliced, or offset torn)``
     - ``BENCH PASS``
   * - ``channel_short_disable``
     - ``BENCH FAIL``, 86 errors: ``record 01ff3cffa6e1d2b4 carries offset ff3ca596e1d2b4 and guard 13579
       of another enabled period, not 00c35a691e2d4b and 02468``
     - ``BENCH PASS``
   * - ``channel_plus``, ``channel_minus``, ``channel_config``, ``channel_restart_plus``,
       ``channel_restart_minus``
     - ``BENCH PASS``
     - ``BENCH PASS``

On the release 1.1 RTL, 12 of the 16 reset-stop trials fail (9 with spliced records, 3 realigned at
the wrong ALIGN), and the 4 trials with two edges and the port register form pass, since the word in the
port register is then the one that the write side skips at its release. 36 of the 60 short-disable
trials fail: every enable by cycle *n* + 4, half of those in *n* + 5 and none later. The sign-off bench
(24 runs at the top, 17 through the partition) passes on the patched RTL unchanged, and every case file
of release 1.1 regenerates byte for byte, so no expected result changed. The weaknesses of the new
tests:

* ``channel_reset_stop`` runs at one skew only. Lane 1 leads by 8 words, so 5 of its 8 trials realign
  one ALIGN period late, which the model predicts.
* The block-reset trials keep ``rst_n``'s release at least 0.3 ns from the stopped lane's edges, and
  the lane driver reports a stop that lands on another edge.
* In ``channel_short_disable`` the last record leaves 5 to 7 cycles after the fall, so the 8-cycle bound
  is not reached. ``MAX_STEP`` is checked only through ``stat_time_error``, with every step far below
  both sets' limits, so a record checked against the wrong ``MAX_STEP`` would not be seen.

A review of the two RTL patches in small testbenches found no wrong record, torn offset or spliced
pair, and four points of lesser weight, rows E6 to E9 of *Vestry-TIE design review*. The hunt until each
lane's first word also acts after a block reset, where release 1.1 could pair an ALIGN that arrived
before the other lane's first word, so the channel can realign one ALIGN period later there. Two
sentences of the specification still described release 1.1 and one overstated which words are kept,
and the limit of 16 empty cycles leaves less than one cycle after a block reset by the synchronizer
depths. The specification now states all four, and none of them has a test in the project's benches.

The mutation checks of ``signoff/vtie_channel_eco.toml`` and ``signoff/vtie_top_eco.toml`` draw the
same survivors as release 1.1 under new numbers (``runs/mutants.rst``).

Patch
-----

``eco/patch_netlist.py`` found 53 changed endpoints on random inputs, all in the list, which gained
``enable_reg``. It copied 340 cells, held the 100 configuration registers and stitched the four restart
flops of release 1.1 into the scan chain. The hold multiplexers now take the synthesized enable
``cfg_enable AND config_ready`` apart: one buffer on the port as before, and in each of the eight
groups an AND2 and a NAND2 of port and condition in place of the buffer and inverter, so that the port
passes the same number of gates. The ECO ran on the routed partition of the same build as channel-eco-1
(``eco/run_eco.py``, 29.6 minutes on six threads).

=====================================  ===================  ===================
Figure                                 release 1.1          this round
=====================================  ===================  ===================
Setup, sign-off (func, SS)             +4.0 ps              +2.4 ps
Hold, sign-off (worst, shift at FF)    +1.5 ps              +1.4 ps
Worst setup endpoint                   ``offset[29]``       ``max_step[23]``
``cfg_enable`` to a held register      +15.4 ps             +7.2 ps
Cell area, sign-off (no taps)          2,805.2 um2          2,807.3 um2
Cells added, removed, resized          557, 282, 3          571, 285, 5
Nets routed again (``frozen``)         2,130                2,187
Utilization (sign-off)                 57.92%               57.96%
Coverage, lines and branches           100%, 100%           99.1%, 98.8%
Wire length                            80,105 um            79,830 um
Power (TT)                             4.563 mW             4.568 mW
=====================================  ===================  ===================

The first detailed route ended with 165 violations, which the repair session's route cleared
(0 violations). ``signoff run signoff/vtie_channel_eco.toml --record`` gave SIGNOFF PASS with 29 checks
passed (channel-eco-signoff-3), ``frozen`` (4 changes allowed by the except list, the restart flops) and
``equiv`` among them. The five resized cells are input buffers of ``cfg_*`` ports moved to SLVT. Coverage of the partition
through the top bench fell below 100% because no run of the top bench stops a lane clock right after a
reset or enables a channel again within 8 cycles of a fall. The partition bench covers both, but
sign-off does not run it.

The top
-------

The partition's abstract is byte for byte the one of release 1.1, so the top's database only moves onto
it again, and the top's GDS is merged again with the patched partition's. The stream failed at first
with ``Duplicate MACRO name: vtie_channel``, because KLayout reads every LEF in the DEF's folder, where
``eco/top_relink.tcl`` had left its renamed copy of the abstract. The copy now goes to a folder of its
own.

``signoff run signoff/vtie_top_eco.toml --record`` gave SIGNOFF PASS with 31 checks passed
(top-eco-signoff-4), with the figures of top-eco-signoff-3: setup +4.5 ps at SS, +62.3 ps at TT and
+85.8 ps at FF, hold +1.7 ps in shift mode at FF, clock slew 45.9 ps, IR drop 0.86%, 81.96 mW. ``frozen``
passed its 26 items (no cell added, removed, resized or moved, no net rerouted), and every fault was
caught. Coverage of the top bench is 99.5% of lines and 99.4% of branches (99.8% and 99.8% before).

The project's own checks pass on the patched block (``make own-checks-eco``):

=====================================  ===================  ===================
Own check                              release 1.1          this round
=====================================  ===================  ===================
Flat setup (func, SS)                  +4.5 ps              +4.5 ps
Flat hold (func, FF), shift hold (FF)  +9.7 ps, +1.7 ps     +9.7 ps, +1.7 ps
``core_clk`` latest, skew (SS)         539.0 ps, 70.2 ps    536.7 ps, 67.9 ps
``scan_clk`` skew (SS, FF)             83.0 ps, 53.6 ps     81.8 ps, 52.3 ps
Gray buses, worst delay and skew       149.7 ps, 65.0 ps    149.4 ps, 64.7 ps
SLVT share (partition, block)          1.7%, 5.9%           1.5%, 5.8%
Utilization (partition, top)           57.9%, 52.9%         58.0%, 52.9%
Scan flush, four-state run             pass                 pass
=====================================  ===================  ===================

``make handoff`` built and checked the views of the patched block (check passed). As before, timed
through the views, six scan outputs miss setup in functional mode at SS by up to 32.8 ps, where the
top's own sign-off passes.

A clean checkout of commit 8f421f9 built release 1.0 again from an empty ``build/`` (``make layout``,
4.1 hours). Its placement differs from the earlier rebuild's from the first mirroring step on
(``DPL-0020 Mirrored 5445 instances`` against 5446), so the layout is a new one. The folder was moved
to commit 3e1ff8b, with the same layout inputs, and ``make -j4 signoff`` ran there:

======================  =======================================================================
Run                     Result
======================  =======================================================================
vtie_channel            SIGNOFF PASS, setup +19.9 ps, hold +0.7 ps
vtie_channel_eco        SIGNOFF PASS, setup +3.7 ps, hold +1.2 ps (the ECO on the new partition)
vtie_top                killed by the kernel for memory (exit status 137) with four runs at once;
                        SIGNOFF PASS when run again alone, setup +4.2 ps, hold +2.6 ps
vtie_top_eco            SIGNOFF FAIL: ``levels`` and ``record``, every other check passed
own checks              all pass, flat setup +4.2 ps, hold +3.5 ps, shift hold +2.4 ps
======================  =======================================================================

``levels`` failed with ``no run of its own has judged this GDS`` because the top's run started while
the patched partition's run was emptying its folder, and ``record`` followed from it
(``power_mw: 63.635, recorded as 81.959``, the four partitions' power left out). In ``make signoff``
the two top runs now wait for the partitions' runs. Two top runs together used up to 33 GB. This was
two commands on one folder and not one from a clean checkout, so it does not sign the block off.
``--release`` was not run.
