channel-signoff-5: partition rebuilt from placement, with a hold ECO by threshold-voltage swaps
================================================================================================

The partition was built again from synthesis on 8 threads, with the flow of commit f49ec75 and the
final stage that follows it. What changed for the partition:

- placement frees ``scan_mode`` with ``scan_en`` for repair_design, and splits tie nets of more than 16
  loads (the partition has one TIELO with 6 loads, which stays as it is);
- routing repairs slew a second time, after setup repair;
- the shift SDC cuts hold on the scan flops' D pins, as the top's does;
- the final stage first runs ``flow/hold_swap.tcl``: on the extracted routed database it swaps logic cells
  on functional hold misses to the next higher threshold voltage (same footprint and pins, so no cell or
  wire moves), and the final session makes the same swaps before it writes the database, netlist and DEF.

Stages
------

::

   placement     setup +85.6 ps (placement parasitics), 2,560 um2, 1.1 min
   clock tree    setup +0.1 ps; hold buffers 557 functional, 746 shift mode; shift hold +3.0 ps
   routing       44.5 min, with the top's clock-tree stage beside it: global route 26.5% used, no overflow;
                 setup +0.3 ps, functional hold -0.3 ps (enable_reg/D, one buffer added, no gain), 126
                 shift-mode hold buffers; detailed routing 6,409 violations at the first pass, 0 after the
                 eighth; 2,893 um2 (62% of the core)
   final         hold ECO: -1.6 ps at enable_reg/D (from the port cfg_enable) on the extracted layout; the
                 port buffer input548 became BUFx2_ASAP7_75t_R; +0.9 ps after

The D-pin cut in shift mode saved few buffers: 746 + 126 shift-mode hold buffers against 766 + 124 in
channel-signoff-4, since the functional hold repair before it already pads most D pins.

The hold ECO stage of the flow (``make eco-channel``: hold buffers on the extracted layout, then detailed
routing again) was tried first on this database. Its shift-mode pass added 15 buffers, and detailed
routing then ended its iterations at 801 violations, after more than 50 of them at that count; the stage was
stopped in its functional pass, and the swap ECO above replaced it in the final stage.

Sign-off
--------

A first whole run (before the swap ECO) failed slack, with ``hold/func/FF`` at -2.0 ps from ``cfg_enable``
to ``enable_reg/D``, and record. After the swap, ``signoff run signoff/vtie_channel.toml --record``::

   setup/func/SS     +3.5 ps   cfg_offset[13] to u_record_decode.offset[13]_reg/D
   hold/func/FF      +0.5 ps   cfg_enable to enable_reg/D
   hold/shift/FF     +0.6 ps   u_lane0_buffer.storage[16][31]_reg/QN to u_lane0_buffer.storage[18][31]_reg/SI
   ir                0.095% (VDD), 0.093% (VSS)
   clocks            slew at TT at most 22.3 ps
   SIGNOFF PASS vtie_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record

The figures were recorded in ``runs/signoff.csv``. Cell area 2,870.4 um2 over a core of 4,673.9 um2
(61.4% by sign-off's figures; 62% by report_design_area), against the 58% target, which stays open.
