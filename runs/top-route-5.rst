top-route-5: the top rebuilt from placement with scan hold buffers off functional nets
=====================================================================================

The top was built again from placement on 8 threads with the flow of commit f1a775d, on the partition's
early views of channel-signoff-6: placement 13.1 min, clock tree 35.3 min, routing 153.3 min, final stage
and GDS 3 min. The sign-off run (top-signoff-5) read the partition's hand-off views of the same run.

Cause
-----

In top-signoff-4 the worst setup path (-79.5 ps) began with a 108.7 ps hold buffer
(``HB4xp67_ASAP7_75t_R``) on ``u_classifier.last_time[1]_reg/QN``, ahead of every functional load of the
net. The shift-mode hold session had put it there for one SI pin further down: repair inserts its buffer at
the first driver of a failing path, and that session, which loads the shift constraints alone, sees no
functional setup. The clock-tree stage's shift session had placed 1,084 such buffers.

A second loss came from routing globally afresh in each hold session and before detailed routing: setup
repair had reached -11.1 ps on its own routes, and the same netlist on a fresh route read -104.9 ps.

Fix
---

- In shift mode, each failing SI pin that shares its net gets a hold buffer of its own at the pin, and
  repair is kept off the nets that the failing path shares.
- The hold sessions after global routing time on the guides that the setup repair left and reroute only the
  nets that they change; detailed routing follows the same guides and stops if a net has none.
- Routing keeps a 20% slew margin at the top; far clock gates get a buffer of their own; the final hold ECO
  may swap the launching scan flop.

Stages
------

::

   clock tree     19 + 2 delay buffers at clock gates; setup -5.7 ps after repair; functional hold 73
                  buffers; shift mode 1,069 SI pins given their own buffer, 60 more buffers, +3.0 ps
   global route   no overflow, 545,266 um; setup repair from -123.3 ps (1,468 endpoints) to +13.5 ps
   hold           functional -30.2 ps at scan_out[7], 46 buffers, no gain there; shift mode 142 SI pins
                  given their own buffer, -3.5 ps left at u_result_port.skid_data[56]_reg/SI
   detailed route 14,493 violations at the first pass, 0 after the seventh; 30,656 um2, 53% of the core
   final          hold ECO: 2 swaps, -30.2 ps to +3.4 ps; setup -37.4 ps (TNS -95.9 ps) with both corners
                  loaded

Sign-off (top-signoff-5)
------------------------

``signoff run signoff/vtie_top.toml``, whole::

   setup/func/SS     +5.5 ps
   hold/func/FF      met (+4.7 ps)
   hold/shift        -97.4 ps at FF, u_channel0/scan_out[3] to scan_lockup_1_3/D (the tool: row)
   slew/SS           1 pin over 320 ps, 327.9 ps at _38933_/Y
   clock slew/TT     met

   SIGNOFF FAIL vtie_top (not signed off): 27 passed; failed: slack, clocks, record; open: electrical

Setup, functional hold and clock slew now pass, and their pending rows were removed, which the failed slack
and clocks checks asked for. Beyond those rows, slack fails on the partition pins in shift mode, which stay
a tool row. One slew miss stays open. The faults check passed all six entries. The record check failed
because the figures moved (setup slack, exceptions, excepted endpoints). They were not recorded, since the
run does not pass.

Before and after, on the extracted layout:

=================  ==============  ==============
figure             top-signoff-4   top-signoff-5
=================  ==============  ==============
setup (SS)         -79.5 ps        met
setup TNS          -3,581.6 ps     0
hold (func, FF)    -2.1 ps         met
slew misses        26              1
clock slew misses  45              0
=================  ==============  ==============

The project's own scripts on the same netlists: flat timing meets functional setup (+5.5 ps) and hold
(+5.7 ps), with no constraint issue; shift-mode hold misses by 31.3 ps at 102 AXI4-Lite outputs, and scan_clk
skew is 592.1 ps (see ``signoff/pending``). The cell report gives SLVT 9.1% of the top's own cells (4.6%
over the block) and utilization 53.1% at the top and 61.1% in the partition.
