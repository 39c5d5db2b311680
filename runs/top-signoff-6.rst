top-signoff-6: the partition timed in shift mode through mode-merged views
==========================================================================

The layout of top-route-5 was carried to a new final stage and GDS on 8 threads with the flow of commit
3416356, and signed off against the partition's new hand-off views (channel-signoff-6's layout, whose GDS
did not change). The sign-off run ended with SIGNOFF OPEN: every check passes except shift-mode hold at
one top input, which is listed in ``signoff/pending``.

Cause
-----

In top-signoff-5, shift-mode hold at the partition pins missed by 97.4 ps. The partition's timing view was
written in functional mode, so its arcs referred to ``core_clk`` and the lane clocks. In shift mode each
partition selects ``scan_clk`` behind its own clock pins, and the top timed the partition's scan ports
against clocks that lacked the shift clock's arrival at the partition's ``scan_clk`` pin. Sign-off takes one
view of a macro per corner for every mode, so a second, shift-mode view could not be given to it.

Fix
---

- The hand-off stage writes a shift-mode view of each corner as well, from the shift constraints without a
  driving cell and with the clock gates' test enables held at 0. OpenSTA passes no edge through a clock
  gate whose test enable is held at 1, and without that the gated registers' chains (``scan_out[0]`` and
  ``scan_out[1]``) had no arcs in the view.
- ``flow/merge_views.py`` joins the two views of each corner into one. Every functional arc gets
  ``when : "!scan_mode"`` and every shift-mode arc ``when : "scan_mode"``, and the top's case analysis on
  ``scan_mode`` selects one set in each mode. In a session of its own on the routed top at FF, the
  functional view gave the same -97.39 ps as sign-off and the merged view gave -22.6 ps at
  ``u_channel3/scan_in[1]``. Functional hold was unchanged (+5.7 ps in that session).
- The final stage's hold ECO gives each logic cell whose output slews over 300 ps its LVT twin, which has
  the same footprint, so no wire moves. Seven ``INVx1_ASAP7_75t_R`` drivers of partition inputs were
  swapped. The worst had slewed 327.9 ps at ``_38933_/Y``.

Sign-off (top-signoff-6)
------------------------

``signoff run signoff/vtie_top.toml --record``, whole::

   setup/func/SS     +5.5 ps
   hold/func/FF      +4.7 ps
   hold/shift/SS     -23.4 ps, scan_in[7] to u_channel3/scan_in[1], 1 endpoint
   hold/shift/FF     -18.5 ps, same path, 11 endpoints, 31.4 ps in all
   slew/SS           0 pins over, worst 291.6 ps at _38939_/Y
   faults            6 of 6 passed

   SIGNOFF OPEN vtie_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record

The figures were recorded with ``--record`` (setup slack, hold slack, exceptions and timed endpoints had
moved since the last recording). ``runs/signoff.csv`` holds them.

=====================  ==============================  ==============================
figure                 top-signoff-5                   top-signoff-6
=====================  ==============================  ==============================
shift hold (FF)        -97.4 ps, 19 endpoints (tool:)  -18.5 ps, 11 endpoints
shift hold (SS)        -87.3 ps, 7 endpoints           -23.4 ps, 1 endpoint
slew misses (SS)       1 (327.9 ps)                    0
verdict                FAIL                            OPEN
=====================  ==============================  ==============================

Both levels on one commit
-------------------------

Both whole runs were repeated on commit 86d4b38, with no change to either layout:

- channel-signoff-7: SIGNOFF PASS vtie_channel, 28 passed, the same figures as channel-signoff-6 (setup
  +4.2 ps, hold +0.4 ps).
- top-signoff-7: SIGNOFF OPEN vtie_top (not signed off), 30 passed, open: slack. The figures equal
  top-signoff-6's, and the record check passes on them.

Hold ECO by delay cells (not in the chain)
------------------------------------------

``make eco-top`` puts an ``HB1xp67_ASAP7_75t_R`` at each scan load that misses shift-mode hold, locks every
other cell, and routes the new nets and their neighbours' nets again. Neither try routed clean:

- With a 5 ps margin, 393 cells and 2,216 nets, clock nets included. Detailed routing stopped at 592
  violations after 64 iterations.
- With a 1.5 ps margin and clock nets kept, 58 cells and 292 nets. Detailed routing stopped at 438
  violations after 60 iterations, 74 min for the stage. Of these, 396 were metal spacing on M1 and M2, 300
  of them against ``VSS`` or ``VDD``, at a median of 6.4 um from the nearest new cell.

The cause of the stuck violations was not found. The final stage therefore still starts from the routed
database, and the miss stays in ``signoff/pending``.

Not run
-------

The flat timing, cell report and scan shift scripts were not run again on this netlist. It differs from
top-route-5's final netlist only in the threshold voltage of the seven inverters above.
