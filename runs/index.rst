Run records
===========

Each row is one flow run that decided something. Slack figures are at the slow corner (SS, 0.63 V,
100 C, 5% derates) for setup and at the fast corner for hold, from the stage's own report with
estimated parasitics and ideal clocks unless the stage says otherwise. Hold before the clock tree is
not meaningful and is listed only for completeness. Area is the placed standard-cell area as
``report_design_area`` gives it.

.. csv-table::
   :header: Run, Level, Stage reached, WNS (ps), TNS (ps), Hold WNS (ps), Overflow, DRC, Area (um2), Record

   channel-place-1, vtie_channel, placement, -510.4, -2399.5, -11.8, n/a, n/a, 2247, `channel-place-1.rst`_
   channel-place-2, vtie_channel, placement, +26.2, 0, -11.8, n/a, n/a, 2460, `channel-place-2.rst`_
   channel-place-3, vtie_channel, placement, +84.9, 0, -11.8, n/a, n/a, 2473, `channel-place-3.rst`_
   top-place-1, vtie_top, placement (failed check), -435.1, n/a, n/a, n/a, n/a, n/a, `top-place-1.rst`_
   top-place-2, vtie_top, placement, -171.7, -89246.3, -701.9, n/a, n/a, 29829, `top-place-2.rst`_
   top-place-3, vtie_top, placement, -151.0, -53517.5, -701.6, n/a, n/a, 29978, `top-place-3.rst`_
   channel-cts-1, vtie_channel, clock tree, +0.1, 0, +3.8, n/a, n/a, 2710, `channel-cts-1.rst`_
   top-place-4, vtie_top, placement, -18.4, -969.2, -18.2, n/a, n/a, 29911, `top-place-4.rst`_
   top-place-5, vtie_top, placement, -18.0, -187.3, -17.4, n/a, n/a, 29902, `top-place-5.rst`_
   channel-route-1, vtie_channel, detailed routing (stopped), +0.2 (global route), 0, +4.6, 0, 25, n/a, `channel-route-1.rst`_
   channel-route-2, vtie_channel, detailed routing (failed at fill), +1.7 (global route), 0, +4.2, 0, 3 (last read), n/a, `channel-route-2.rst`_
   top-place-6, vtie_top, placement, -2.6, -5.7, -19.2, n/a, n/a, 30178, `top-place-6.rst`_
   channel-signoff-1, vtie_channel, "GDS and sign-off (failed gatesim, shift hold and port buffers)", +5.2, 0, -52.6 (shift), 0, 0, 2768, `channel-signoff-1.rst`_
   top-cts-1, vtie_top, clock tree (stopped in repair), -132.6 (before repair), -33422.6, n/a, n/a, n/a, n/a, `top-cts-1.rst`_
   channel-signoff-2, vtie_channel, "GDS and sign-off (failed sdc, hold)", +27.1, 0, -10.3 (shift), 0, 0, 2784, `channel-signoff-2.rst`_
   top-cts-2, vtie_top, clock tree, -4.2, -91.9, -11.8, n/a, n/a, 30397, `top-cts-2.rst`_
   channel-signoff-3, vtie_channel, "GDS and sign-off (open: shift hold)", "met", 0, -10.9 (shift), 0, 0, 2842, `channel-signoff-3.rst`_
   top-route-1, vtie_top, detailed routing (failed DRT-0255), -19.6 (global route), -147.9, -16.5, 0, n/a, n/a, `top-route-1.rst`_
   channel-signoff-4, vtie_channel, "GDS and sign-off (SIGNOFF PASS after the pending row was removed)", +2.4, 0, +0.3 (shift), 0, 0, 2895, `channel-signoff-4.rst`_
   top-route-2, vtie_top, global routing and repair (stopped in shift-mode hold), -8.8 (global route), -39.3, -12.7, 0, n/a, n/a, `top-route-2.rst`_
   top-route-3, vtie_top, GDS, -72.5 (extracted; -12.2 at global route), -2108.4, -20.3, 0, 0, 30703, `top-route-3.rst`_
   top-signoff-1, vtie_top, "sign-off (failed structure, crossings, equiv, rtl, faults, record, and as top-signoff-2)", -72.5, -1838, -93.0 (shift), 0, 0, 30703, `top-signoff-1.rst`_
   top-signoff-2, vtie_top, "sign-off (failed slack, electrical, clocks, ir, crossings, constrained)", -72.5, -1838, -93.0 (shift), 0, 0, 30703, `top-signoff-1.rst`_
   top-signoff-3, vtie_top, "sign-off (open: slack, electrical, clocks, ir, crossings, constrained)", -72.5, -1838, -93.0 (shift), 0, 0, 30703, `top-signoff-1.rst`_
   channel-signoff-5, vtie_channel, "rebuilt from placement, GDS and sign-off (SIGNOFF PASS)", +3.5, 0, +0.5 (func), 0, 0, 2870, `channel-signoff-5.rst`_
   top-place-7, vtie_top, placement, -3.7, -23.0, -18.6, n/a, n/a, 30117, `top-cts-3.rst`_
   top-cts-3, vtie_top, clock tree, -7.4, -153.4, -15.2, n/a, n/a, 30399, `top-cts-3.rst`_
   top-cts-4, vtie_top, "clock tree (trial: SRAM clock buffers)", -8.8, -108.0, -18.6, n/a, n/a, 30402, `top-cts-3.rst`_
   top-route-4, vtie_top, GDS, -79.5 (extracted; -11.1 at global route), -3870.1, -9.4, 0, 0, 30696, `top-route-4.rst`_
   top-signoff-4, vtie_top, "sign-off (failed slack, faults, record; open: clocks, electrical)", -79.5, -3582, -52.4 (shift), 0, 0, 30696, `top-route-4.rst`_
   top-faults-1, vtie_top, "sign-off, faults only (6 of 6 passed)", n/a, n/a, n/a, n/a, n/a, n/a, `top-route-4.rst`_
   channel-signoff-6, vtie_channel, "rebuilt from the clock tree, GDS and sign-off (SIGNOFF PASS)", +4.2, 0, +0.4 (func), 0, 0, 2832, `channel-signoff-6.rst`_
   top-route-5, vtie_top, GDS, -37.4 (final session, both corners; +13.5 at global route), -95.9, +3.4, 0, 0, 30656, `top-route-5.rst`_
   top-signoff-5, vtie_top, "sign-off (failed slack, clocks, record; open: electrical)", +5.5, 0, -97.4 (shift), 0, 0, 30656, `top-route-5.rst`_
   top-signoff-6, vtie_top, "sign-off with mode-merged partition views (open: slack)", +5.5, 0, -23.4 (shift), 0, 0, 30656, `top-signoff-6.rst`_
   channel-signoff-7, vtie_channel, "sign-off on commit 86d4b38 (SIGNOFF PASS)", +4.2, 0, +0.4 (func), 0, 0, 2832, `top-signoff-6.rst`_
   top-signoff-7, vtie_top, "sign-off on commit 86d4b38 (open: slack)", +5.5, 0, -23.4 (shift), 0, 0, 30656, `top-signoff-6.rst`_
   top-eco-1, vtie_top, "shift-mode hold ECO on top-route-5 (0 router violations)", -37.2 (both corners loaded), n/a, +1.3 (shift), 0, 0, 30656, `top-eco-1.rst`_
   channel-signoff-8, vtie_channel, "revised partition, sign-off (failed slack)", +9.4, 0, -0.0002 (shift), 0, 0, 2851, `channel-signoff-8.rst`_
   channel-signoff-9, vtie_channel, "revised partition, sign-off on commit 8cc0e16 (SIGNOFF PASS)", +9.6, 0, +1.2, 0, 0, 2851, `channel-signoff-8.rst`_
   top-route-6, vtie_top, "revised top, routing stage (development run)", -59.0 (after repair), -1840.0, -66.5 (scan_out[7]), n/a, 0, 31609, `top-route-6.rst`_
   top-route-7, vtie_top, "revised top, routing, ECO and final stage", -14.1 (extracted, after swaps), -91.0, +2.0 (shift), 0, 0, 31850, `top-route-7.rst`_
   top-signoff-8, vtie_top, "revised top, sign-off (failed: setup, clock slew, structure, faults)", -14.1, -91.0, +2.0 (shift), 0, 0, 31850, `top-route-7.rst`_
   top-signoff-9, vtie_top, "revised top, sign-off again (SIGNOFF OPEN: setup, clock slew)", -14.1, -91.0, +2.0 (shift), 0, 0, 31850, `top-route-7.rst`_
   channel-signoff-10, vtie_channel, "revised partition, sign-off on commit 3e624b1 (SIGNOFF PASS)", +19.0, 0, +1.0 (shift), 0, 0, 2803, `top-route-7.rst`_
   top-route-8, vtie_top, "revised top from placement: pin buffers, leaf buffers moved, clock delay for setup", -10.3 (extracted, after swaps), -31.1, +0.7 (func), 0, 0, 31896, `top-route-8.rst`_
   top-signoff-10, vtie_top, "make signoff (failed: a pending row with nothing under it; open: setup)", -10.3, -31.1, +0.7 (func), 0, 0, 31896, `top-route-8.rst`_
   top-signoff-11, vtie_top, "sign-off again with --record (SIGNOFF OPEN: setup)", -10.3, -31.1, +0.7 (func), 0, 0, 31896, `top-route-8.rst`_
   top-route-9, vtie_top, "top from placement on the routed partition's views, clock delay below each clock's latest register", -1.7 (extracted by the flow), -1.7, +0.5 (func), 0, 0, 31878, `top-route-9.rst`_
   top-signoff-12, vtie_top, "sign-off (stopped: a pending row for setup with nothing under it)", +3.8, 0, n/a, 0, n/a, 31878, `top-route-9.rst`_
   top-signoff-13, vtie_top, "sign-off (failed: clock slew 61.2 ps at TT; the partition's run not yet ended)", +3.8, 0, +2.2 (shift), 0, 0, 31878, `top-route-9.rst`_
   top-signoff-14, vtie_top, "sign-off again with --record (SIGNOFF OPEN: clock slew)", +3.8, 0, +2.2 (shift), 0, 0, 31878, `top-route-9.rst`_
   channel-signoff-11, vtie_channel, "build from an empty folder and sign-off (failed: data slew 346 ps at FF)", +18.4, 0, +1.1, 0, 0, 2779, `channel-signoff-11.rst`_
   channel-signoff-12, vtie_channel, "built again with a slew margin of 20% (failed: data slew 325 ps at FF)", +18.4, 0, +0.6, 0, 0, 2780, `channel-signoff-11.rst`_
   channel-signoff-13, vtie_channel, "built again with a slew margin of 30% (SIGNOFF PASS)", +19.1, 0, +0.3, 0, 0, 2781, `channel-signoff-11.rst`_
   top-route-10, vtie_top, "top built from an empty folder on the partition of channel-signoff-13", -16.9 (extracted by the flow before the final stage), -1139.1, -3.3 (shift, before the ECO), 0, 0, 31883, `top-route-10.rst`_
   top-signoff-15, vtie_top, "sign-off with the logic swaps alone (failed: setup; a pending row with nothing under it)", -11.2, -191.8, +2.8 (shift), 0, 0, 31883, `top-route-10.rst`_
   top-signoff-16, vtie_top, "sign-off with the clock leaf swaps (failed: setup; stopped in DRC)", -3.1, -3.2, met, 0, n/a, 31883, `top-route-10.rst`_
   channel-signoff-14, vtie_channel, "make signoff on 7e0b3d5 from an empty folder (SIGNOFF PASS)", +19.1, 0, +0.3, 0, 0, 2781, `top-route-10.rst`_
   top-signoff-17, vtie_top, "make signoff on 7e0b3d5 from an empty folder, clock leaf and scan flop swaps (SIGNOFF PASS)", +2.0, 0, +1.8 (shift), 0, 0, 31883, `top-route-10.rst`_
   channel-signoff-15, vtie_channel, "sign-off again with --record (SIGNOFF PASS)", +19.1, 0, +0.3, 0, 0, 2781, `top-route-10.rst`_
   top-signoff-18, vtie_top, "sign-off again with --record (SIGNOFF PASS)", +2.0, 0, +1.8 (shift), 0, 0, 31883, `top-route-10.rst`_
   channel-release-1, vtie_channel, "sign-off with --release on 68f6d7d (SIGNOFF PASS)", +19.1, 0, +0.3, 0, 0, 2781, `top-route-10.rst`_
   top-release-1, vtie_top, "sign-off with --release on 68f6d7d (SIGNOFF PASS)", +2.0, 0, +1.8 (shift), 0, 0, 31883, `top-route-10.rst`_
   channel-signoff-16, vtie_channel, "1.0 partition rebuilt from an empty folder, the start of the ECO (SIGNOFF PASS)", +19.1, 0, +0.3, 0, 0, 2781, `channel-eco-1.rst`_
   channel-eco-1a, vtie_channel, "functional ECO, enable straight from the port (failed: setup, slew)", -65.8 (final stage), -2556.0, -0.2, n/a, 0, n/a, `channel-eco-1.rst`_
   channel-eco-1, vtie_channel, "functional ECO, grouped enable, repair on extracted wires", +7.0 (final stage), 0, +7.5, n/a, 0, n/a, `channel-eco-1.rst`_
   channel-eco-signoff-1, vtie_channel, "sign-off of the patched partition (failed: frozen except pattern)", +4.0, 0, +1.5 (shift), 0, 0, 2805, `channel-eco-1.rst`_
   channel-eco-signoff-2, vtie_channel, "sign-off of the patched partition with --record, drop1 mutant caught (SIGNOFF PASS)", +4.0, 0, +1.5 (shift), 0, 0, 2805, `channel-eco-1.rst`_
   top-route-11, vtie_top, "1.0 top rebuilt from an empty folder, final stage", +4.5 (slow session), 0, +7.1, 0, 0, n/a, `channel-eco-1.rst`_
   top-eco-signoff-1, vtie_top, "sign-off of the top with the patched partition (failed: frozen start, two fault inputs)", +4.5, 0, +1.7 (shift), 0, 0, 31904, `channel-eco-1.rst`_
   top-eco-signoff-2, vtie_top, "the same with a byte copy of the top (stopped: frozen start)", n/a, n/a, n/a, n/a, n/a, n/a, `channel-eco-1.rst`_
   top-eco-signoff-3, vtie_top, "sign-off of the top moved onto the patched abstract, with --record (SIGNOFF PASS)", +4.5, 0, +1.7 (shift), 0, 0, 31904, `channel-eco-1.rst`_
   channel-eco-2, vtie_channel, "second ECO round on the routed 1.0 partition, repair on extracted wires", +5.3 (final stage), 0, +9.1, n/a, 0, 2831, `channel-eco-2.rst`_
   channel-eco-signoff-3, vtie_channel, "sign-off of the second round with --record (SIGNOFF PASS)", +2.4, 0, +1.4 (shift), 0, 0, 2807, `channel-eco-2.rst`_
   top-eco-signoff-4, vtie_top, "sign-off of the top around the second round, with --record (SIGNOFF PASS)", +4.5, 0, +1.7 (shift), 0, 0, 31904, `channel-eco-2.rst`_
   clean-signoff-1, both, "make -j4 signoff from a clean checkout of 2b147e6: vtie_channel and vtie_top PASS, vtie_channel_eco FAIL (shift hold), vtie_top_eco FAIL (levels)", +2.0 (top), 0, -0.5 (shift, patched partition), 0, 0, n/a, `clean-signoff-1.rst`_
   channel-eco-3, vtie_channel, "the ECO with the shift-hold order fix, on copies of clean-signoff-1's partition", n/a, n/a, +1.9 (shift), n/a, 0, 2807, `clean-signoff-1.rst`_
   channel-eco-signoff-4, vtie_channel, "sign-off of channel-eco-3, not recorded (SIGNOFF PASS)", +4.4, 0, +1.9 (shift), 0, 0, 2807, `clean-signoff-1.rst`_

Overflow and DRC counts come from global and detailed routing. Records without a table row:
`top-cells-power.rst`_ (cells by kind and stage, power by group, clock gating), `gray-buses.rst`_
(every Gray pointer bus at SS and FF) and `mutants.rst`_ (surviving mutants and the tests that now
catch them).

RTL freeze: commit 72947c2, declared after top-signoff-2, the first run in which both levels had been through
every stage; later RTL changes name the report, review or failing test that calls for them. The RTL of top-route-7 takes back
the gating of commit ec40c30 for a placement run's timing (its record says why).

.. _channel-place-1.rst: channel-place-1.rst
.. _channel-place-2.rst: channel-place-2.rst
.. _channel-place-3.rst: channel-place-3.rst
.. _top-place-1.rst: top-place-1.rst
.. _top-place-2.rst: top-place-2.rst
.. _top-place-3.rst: top-place-3.rst
.. _channel-cts-1.rst: channel-cts-1.rst
.. _top-place-4.rst: top-place-4.rst
.. _top-place-5.rst: top-place-5.rst
.. _channel-route-1.rst: channel-route-1.rst
.. _channel-route-2.rst: channel-route-2.rst
.. _top-place-6.rst: top-place-6.rst
.. _top-cts-1.rst: top-cts-1.rst
.. _channel-signoff-1.rst: channel-signoff-1.rst
.. _channel-signoff-2.rst: channel-signoff-2.rst
.. _top-cts-2.rst: top-cts-2.rst
.. _channel-signoff-3.rst: channel-signoff-3.rst
.. _top-route-1.rst: top-route-1.rst
.. _channel-signoff-4.rst: channel-signoff-4.rst
.. _top-route-2.rst: top-route-2.rst
.. _top-route-3.rst: top-route-3.rst
.. _top-signoff-1.rst: top-signoff-1.rst
.. _channel-signoff-5.rst: channel-signoff-5.rst
.. _channel-signoff-6.rst: channel-signoff-6.rst
.. _top-route-5.rst: top-route-5.rst
.. _top-signoff-6.rst: top-signoff-6.rst
.. _top-cts-3.rst: top-cts-3.rst
.. _top-route-4.rst: top-route-4.rst
.. _top-eco-1.rst: top-eco-1.rst
.. _channel-signoff-8.rst: channel-signoff-8.rst
.. _top-route-6.rst: top-route-6.rst
.. _top-route-7.rst: top-route-7.rst
.. _top-route-8.rst: top-route-8.rst
.. _top-route-9.rst: top-route-9.rst
.. _channel-signoff-11.rst: channel-signoff-11.rst
.. _top-route-10.rst: top-route-10.rst
.. _top-cells-power.rst: top-cells-power.rst
.. _gray-buses.rst: gray-buses.rst
.. _mutants.rst: mutants.rst
.. _channel-eco-1.rst: channel-eco-1.rst
.. _channel-eco-2.rst: channel-eco-2.rst
.. _clean-signoff-1.rst: clean-signoff-1.rst
