top-cts-2: the top's clock trees with repair
=============================================

top-cts-1 stopped in setup repair at -132.6 ps. Reading its paths gave four causes, each fixed in
the flow or the RTL:

* **Clock-gate enables.** The tree builder clocks a gate about 180 ps ahead of its registers, so an
  enable launched at a leaf loses that much. Only the four gates of the merge's head keys
  (``head_key0``, 220 registers) failed, by up to 175 ps, while every other gate held at least
  +51 ps. Those registers load on nearly every cycle, so synthesis now leaves them ungated
  (``dffunmap -ce-only`` ahead of ``clockgate``); 48 gates remain. Two trials that copied the gates
  to 12 registers each, once left to the tree builder and once hung near the leaves by script, gave
  -210 ps and gated registers 50 to 150 ps late, and were dropped.
* **Two corners in one session.** With the slow and fast corners loaded, ``cfg_clk`` took the fast
  corner's latency up to its divider into slow-corner checks, about 110 ps of false misses on paths
  into ``cfg_clk`` registers. Setup is now repaired with the slow corner alone, and hold in a second
  session.
* **The ``cfg_clk`` mean.** It was read once, before the first delay buffer at the ``core_clk`` root
  unloaded the root net and clocked the divider about 40 ps earlier, so the ``core_clk`` tree was
  delayed too far. It is now read on every step.
* **The phase register.** Its next state is the divider's, launched at the root about 440 ps ahead
  of the registers at the slow corner. Three HB4 hold buffers now pad its input.

Shift mode had 81,096 ps of hold misses (2,261 endpoints) in a first try. In shift mode ``scan_clk``
reached the partitions about 165 ps ahead of the top's tree, and the ``cfg_clk`` registers about
130 ps ahead, because the divider path is bypassed there. Each partition's ``scan_clk`` chain and the
``scan_clk`` input of the ``cfg_clk`` mux are now delayed until ``scan_clk`` reaches them as far behind
the core clock mux as the functional clocks do (5 to 14 BUFx4 each). The shift constraints give each
partition's shift clock the arrival at its ``scan_clk`` pin as source latency, since the partition's
timing view has no ``scan_clk`` arcs.

The stage then gave, at the slow corner on estimated wires::

   cts: core_clk registers at 477.5 ps, partition registers at 332.5 ps, cfg_clk registers at 480.5 ps
   cts: u_channel0 registers at 490.6 ps after 5 delay buffers
   cts: u_clock_reset.u_cfg_clock_mux.u_clock_mux/B1 133.5 ps behind the core mux in shift mode, 131.1 ps in functional mode, after 5 delay buffers
   cts: cfg_clk_out at 464.2 ps, register mean 462.3 ps over 728 registers
       0* | ... |  -86.975 |   -10068.6 |   -19291.0 |    976 | u_regs.u_core.count_q\[13\]\[14\]_reg/D
    final | ... |    0.013 |    -4685.5 |        0.0 |      0 | u_measure.stage2_secondary1\[54\]_reg/D

====================================  ================  ================
Figure (slow corner unless noted)     top-cts-1         top-cts-2
====================================  ================  ================
Setup before repair                   -132.6 ps         -87.0 ps
Setup after repair                    not reached       +0.0 ps, -4.2 ps after legalizing
Hold, func (two corners)              -126.6 ps         -11.8 ps (TNS -34.4 ps)
Hold, shift (two corners)             not run           -24.7 ps (``cfg_clk_out``)
Mean arrival, core_clk registers      514 ps            478 ps
Mean arrival, partition registers     510 to 513 ps     488 to 491 ps
Mean arrival, cfg_clk registers       458 ps            462 ps
Clock gates                           44                48 (head keys ungated)
Hold buffers, shift mode              none              1,805
Cell area                             n/a               30,397 um2
====================================  ================  ================

The stage took 38 minutes on 8 threads, 20 of them in setup repair. The remaining hold misses are left
to the repair after global routing and the hold ECO on the routed database.
