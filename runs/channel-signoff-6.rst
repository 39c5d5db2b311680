channel-signoff-6: partition rebuilt from the clock tree, with scan hold buffers kept off functional nets
=========================================================================================================

The partition was built again from its placement (unchanged since channel-signoff-5) on 8 threads, with the
flow of commit f1a775d. Two changes reach the partition:

- shift-mode hold repair gives each failing SI pin that shares its net with functional loads a hold buffer
  of its own at the pin, and keeps repair off the nets that the failing path shares. Repair had put its
  buffer at the path's first driver, ahead of every functional load of that net;
- the hold sessions after global routing and the detailed routing work on the guides that the setup
  repair left, instead of routing globally afresh, and reroute only the nets that they change.

Stages
------

::

   clock tree    setup +0.1 ps; hold buffers 557 functional; shift mode 744 SI pins given their own
                 buffer, 2 more buffers; shift hold +3.0 ps
   routing       39.6 min: setup +1.6 ps at global route, functional hold -0.3 ps (2 buffers added),
                 126 SI pins given their own buffer in shift mode; detailed routing 6,754 violations at
                 the first pass, 0 after the eighth; 2,855 um2 (61% of the core by report_design_area)
   final         hold ECO: -2.1 ps on the extracted layout, one swap, +0.4 ps after; setup +4.3 ps

Shift-mode hold now takes 872 buffers (746 + 126), as before, but each one drives a single SI pin.

Sign-off
--------

``signoff run signoff/vtie_channel.toml``, whole, passed, and was run again with ``--record``::

   setup/func/SS     +4.2 ps
   hold/func/FF      +0.4 ps   cfg_enable to enable_reg/D
   hold/shift/FF     +0.8 ps   u_lane1_buffer.storage[40][14]_reg to u_lane1_buffer.storage[46][4]_reg/SI
   ir                0.095% (VDD), 0.101% (VSS)
   clocks            slew at TT at most 20.6 ps
   SIGNOFF PASS vtie_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record

Cell area 2,832.4 um2 over a core of 4,673.9 um2 (60.6% by sign-off's figures), against the 58% target,
which stays open. The figures are recorded in ``runs/signoff.csv``.
