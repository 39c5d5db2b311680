top-eco-1: the top's shift-mode hold ECO routed without violations
==================================================================

The ECO stage (``flow/extract.tcl``, then ``flow/eco.tcl``) was run on a copy of the routed top of
top-route-5 and of the partition's mode-merged hand-off views, on 4 threads, with the flow of commit
7ae818c. It swapped 5 drivers for slew, put 58 ``HB1xp67_ASAP7_75t_R`` at the scan loads that missed
shift-mode hold by less than 1.5 ps, routed 292 nets again and finished detailed routing with 0
violations in 37.8 min.

Cause
-----

The earlier run of the same stage stopped at 438 violations. Of these, 393 touched one of the 118 clock nets
that carry a non-default rule from clock-tree synthesis (``CTS_NDR_*``, 36 nm spacing on M1 to M3 and 48 nm
on M4 and M5). All 393 were metal spacing, 299 of them against the ``VDD`` and ``VSS`` rails at 18 to 27 nm,
the rest against cell pins and other wires. Every one of the 299 is legal at the layer's own 18 nm spacing.
In the cluster drawn around x = 130 um, y = 158 um, the markers sat on the clock nets' pin vias next to the
rails. These lie mostly away from the new cells, hence the median distance of 6.4 um to the nearest one.

The router treats the wires near a pin of a rule-carrying net as tapered and holds them to the default
spacing. When the incremental run reads the kept clock wires back from the database, it marks none of them as
tapered, so it holds their pin vias to the rule's spacing and flags them. It then rerouted 105 of those
nets and 19 other clock nets, although the script keeps clock wires, and never cleared the markers. The new
cells and their placement had no part in it. The 58 cells sit in rows and on sites, in the rows'
orientation, without overlap, and with both supply pins on the rails.

A control confirmed it. Detailed routing of the unchanged routed top, with the stage's layers and the fillers
removed, found 392 violations in its first iteration, all metal spacing, 184 on M1 and 208 on M2. The ECO had
stopped with 184 and 209. The same run with the rules detached found none.

Fix
---

``flow/eco.tcl`` detaches every net's non-default rule before detailed routing and restores it after. The
routed top's own detailed routing (``flow/detail.tcl``) routes from global routes and reads no detailed
wires back, so it was not changed.

Runs
----

The controls ran ``detailed_route`` with the stage's options on the unchanged routed top, with the fillers
removed as the stage removes them, and were read at the end of the first iteration. With the rules kept, the
first iteration took 27.2 min, and the run was stopped in the second::

   [INFO DRT-0199]   Number of violations = 392.
   Viol/Layer          M1     M2
   Metal Spacing      184    208

With the rules detached, 24.2 min in all and 25.3 GB at peak::

   [INFO DRT-0199]   Number of violations = 0.

The ECO stage, 37.8 min for both sessions and 28.2 GB at peak, with an empty ``eco_drc.rpt`` and nothing
reported by ``check_placement``::

   eco: 5 cells swapped for slew
   eco: round 0, 51 endpoints under 1.5 ps, 51 delay cells
   eco: round 3, 2 endpoints under 1.5 ps, 2 delay cells
   eco: 58 cells added, 292 nets routed again
   eco: 118 nets route without their non-default rule
   [INFO DRT-0199]   Number of violations = 558.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.

Comparing wire geometry with the routed top, 248 signal nets have new or changed wires (58 of them new),
and no clock net's wires changed. All 118 rules are back on their nets.

Timing was read on the extracted layouts, the routed top before and the ECO database after, with the
stage's own constraints and case analysis and both corners loaded:

=======================================  =============================  =====================================
figure                                   before                         after
=======================================  =============================  =====================================
detailed routing violations              438 (earlier ECO run)          0
shift hold, worst                        -29.6 ps (SS)                  +1.3 ps (FF)
shift hold, TNS                          -51.7 ps                       0
shift hold at ``u_channel3/scan_in[1]``  -29.6 ps (SS), -24.5 ps (FF)   +36.2 ps (FF), at least +15.0 ps (SS)
slew over 320 ps                         1, 327.95 ps at ``_38933_/Y``  0
functional setup                         -37.4 ps                       -37.2 ps
functional hold                          -30.2 ps at ``scan_out[7]``    -30.0 ps at ``scan_out[7]``
=======================================  =============================  =====================================

The worst shift-mode hold slack is below the stage's 1.5 ps target, since its four rounds of insertion ended
with 2 endpoints still under it, but no endpoint misses. The functional figures are those of the stage's
sessions with both corners loaded. The final stage's hold swaps mend ``scan_out[7]``, as they did in
top-route-5.

Weaknesses and what was not run
-------------------------------

- While routing without the rules, new wires get only the default spacing from clock wires. 26 of the
  rerouted signal nets have 170 wire shapes inside a clock rule's spacing of 32 clock nets (119 of them on
  M4), and their wires in the routed top had none. The extracted capacitance includes the coupling, so the
  timing above does, but no crosstalk analysis was run.
- Any later incremental detailed routing of a routed database with these rules will meet the same markers.
- The final stage still starts from the routed database, not from this ECO result, so no GDS or sign-off run
  includes it. Sign-off was not run.
- Antennas were not checked on the ECO database.
- The partition views were taken from the hand-off folder as they stood. Before the ECO, this copy timed
  shift hold at -29.6 ps with TNS -51.7 ps, the same figures as the earlier run.
