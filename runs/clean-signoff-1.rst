clean-signoff-1: make signoff from a clean checkout
===================================================

A clean clone of commit 2b147e6 in a folder of its own, with a ``build/`` that started empty, ran
``make -j4 signoff`` once, as one command, from 06:00 to 11:43 (5.7 hours). The layout of both
levels of release 1.0 took 4.5 hours (the top's routing 107 minutes of it, its clock trees 31), the
partition's ECO ran beside the top's layout, and the two top runs ran together after the partitions' runs,
for 57 minutes.
The partition's placement mirrored 5,445 cells, the top's 18,229, so this is a new layout again.

======================  ========================================================================
Level                   Result
======================  ========================================================================
vtie_channel            SIGNOFF PASS, setup +19.1 ps, hold +0.3 ps (shift, FF)
vtie_channel_eco        SIGNOFF FAIL on ``slack`` alone: setup +4.4 ps, hold -0.5 ps (shift, FF),
                        28 checks passed, mutants 30 of 30 and 18 of 20
vtie_top                SIGNOFF PASS, setup +2.0 ps at SS (+56.2 ps TT, +83.1 ps FF), hold +1.8 ps,
                        clock slew 44.7 ps, IR drop 0.83%, 81.72 mW
vtie_top_eco            SIGNOFF FAIL on ``levels`` alone, 30 checks passed, with the figures of
                        vtie_top (``frozen`` passed)
own checks              all pass on the patched block's sign-off files: flat setup +1.4 ps (SS),
                        hold +4.7 ps (FF), shift hold +1.8 ps (FF); ``core_clk`` latest 564.9 ps,
                        skew 74.9 ps; ``scan_clk`` skew 89.7 ps (SS), 73.5 ps (FF); Gray buses at
                        most 149.0 ps and 64.5 ps; utilization 57.9% and 52.9%; SLVT 1.5%, 9.6%
                        and 5.1%; scan flush of 12 chains; four-state run
======================  ========================================================================

The ECO created 562 cells and swept 285 on the new partition; the repair on extracted wires changed 2.
The top's ECO run failed ``levels`` only because the patched partition's run had failed
(``build/signoff/vtie_channel_eco/report.json says FAIL``). The block is therefore not signed off by this
run.

The miss
--------

The one path that misses is shift-mode hold from ``scan_in[1]`` through its input buffer into the scan
input of ``lane1_word[27]_reg`` at FF: -0.5 ps. The input budget is taken against the clock arrival of a
reference register, the register nearest the mean clock arrival, which the constraints choose when they
are read (``at_mean_arrival``). Sign-off's timer reads the parasitics first and times through the clock
gates, and chose ``u_lane1_buffer.storage[4][24]_reg`` at 131.9 ps. The frozen flow's shift-hold ECO, which
the partition's ECO runs after its repair, read the constraints first, with no wires and with the clock
gates' test enables still at 1, so its mean left out the gated registers and it chose
``stat_crc_error[0]_reg`` at 146.0 ps. It saw this path hold by 13.8 ps and put nothing in. Timed on the
same database and parasitics with the parasitics and the test enables read first, OpenROAD chose sign-off's
register and gave -0.511 ps, sign-off's figure to the femtosecond; with the test enables first but the
parasitics after, it chose a third register and gave -4.2 ps.

The 1.0 partition of the same build holds the same path by +0.3 ps (+0.7 ps and +0.3 ps in the two
rebuilds before). Its shift-hold repair (``flow/shift_hold.tcl``, in the clock-tree and routing stages, on
estimated wires) also reads the constraints first, so that margin is not one that any stage of the flow
saw, and a rebuild can miss it. The 1.0 flow is left as it is, because the ECO starts from what it builds.

The fix
-------

``eco/flow_shift_hold.patch`` changes the copy of the frozen flow's shift-mode hold ECO that the partition's
ECO runs: it reads the parasitics and sets the clock gates' test enables before it reads the constraints,
and it prints the reference register it was given. ``eco/run_eco.py`` runs it three times, at the slow and
fast corners together, then at FF alone and at TT alone, since sign-off times each corner in a session of
its own and chooses the reference in each. ``eco/run_eco.py`` is now one of the inputs that decide whether
the ECO runs again.

The fix was tried in a folder of its own on copies of this build's 1.0 partition and ECO sources
(channel-eco-3). The ECO created 562 cells, swept 285 and changed 2 in the repair, as here. The first pass
chose sign-off's reference register, saw -1.6 ps and put one delay cell in front of the scan load; the
passes at FF and TT alone saw +1.9 ps and +7.4 ps and put nothing in. ``signoff run
signoff/vtie_channel_eco.toml`` on the result gave SIGNOFF PASS with 29 checks passed
(channel-eco-signoff-4, not recorded): setup +4.4 ps at SS, hold +1.9 ps in shift mode at FF, mutants 30
of 30 and 18 of 20, coverage 99.1% of lines and 98.8% of branches. The top was not signed off around that
partition, and ``make signoff`` has not run again from a clean checkout with the fix.
