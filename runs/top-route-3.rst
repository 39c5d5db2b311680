top-route-3: the top's first detailed routing and GDS
=====================================================

The routing stage ran from the clock-tree database that was rebuilt after top-route-2, with the shift SDC
that cuts shift-mode hold on the scan flops' D pins. It took 154.7 minutes on 8 threads: setup repair with
the slow corner alone, functional hold, shift-mode hold, then global routing again and detailed routing.
The final database, its netlist and SPEF, and the GDS with the four partitions merged followed in two
minutes.

Global routing
--------------

No overflow; 13.3% of the derated resources were used (M2 23.0%, M3 17.2%, M4 16.8%, M5 to M7 5 to
10%), 545,451 um of wire on 50,186 nets.

Setup repair, slow corner alone
-------------------------------

On global-route parasitics the worst slack fell from -25.2 ps (placement parasitics, same database) to
-168.1 ps, with 1,286 failing endpoints. The worst path ran from ``head_key1[105]_reg`` to
``u_merge.select_key_q[65]_reg``: 951 ps of data, and a launch clock 89 ps later than the capture clock,
since the first level of the core_clk tree on that side (``clkbuf_1_1_0_core_clk_muxed_regs``) took 64 ps
on its routed wire against 35 ps on the placement estimate. Repair then ran for about 70 minutes and
printed only its first and last rows::

   Iter | Removed | Resized | Inserted | Cloned | Pin swaps | WNS (ns) | Viol
      0 |       0 |       0 |        0 |      0 |         0 | -168.146 | 1286
  final |      26 |    1928 |      320 |     15 |       254 |   -2.322 |    2

After incremental global routing the session reported -12.2 ps (TNS -118.5 ps).

Hold repair on global-route parasitics
--------------------------------------

::

   functional, both corners:  -34.5 ps before, 168 hold buffers, -21.1 ps after (scan_out[7])
   shift mode, fast corner:   -22.7 ps before, 112 hold buffers, -22.7 ps after (cfg_clk_out)

``cfg_clk_out`` carries scan_clk as data in shift mode, and the repair does not buffer a clock net.

Detailed routing
----------------

::

   iteration            0      1      2    3    4    5    6
   violations      15,137  2,187  1,405   29    2    2    0

59 minutes, peak memory 28.5 GB; no antenna violation (the kit has no antenna rules); 124,440 filler and
decap cells; design area 30,703 um2, 53% of the core.

Final database, extracted
-------------------------

The final session (both corners loaded, so cfg_clk figures mix corners) reported -72.5 ps of setup and
-20.3 ps of hold. Its slew report showed what repair had left on constant nets, which repair_design skips:

- ``scan_mode`` (8 loads across the die: the two top clock muxes and the four partitions), 575 ps at its
  port and 594 ps at the clock muxes' select pins;
- the one TIELO cell that synthesis leaves for all the queue SRAMs' unused data bits (38 loads), 683 ps;
  its TIEHI twin drives the 256 mask pins;
- some long nets after setup repair had removed 26 buffers (up to 559 ps at ``_64281_/A2``).

The flow now has to give each tie pin its own tie cell, free scan_mode for slew repair as it does scan_en,
and repair slew again after setup repair. A trial of the first two at placement (repair_tie_fanout with
0.5 um separation: 256 TIEHI and 62 TIELO cells) moved cells by up to 66.9 um in legalization, raised
wire length by 12% and lost 30 ps of setup, since the tie cells crowd the SRAM pin edges; it is not in
the flow.

Sign-off of this layout: runs top-signoff-1 and top-signoff-2.
