top-cts-1: first clock trees of the top
=======================================

The first tree of the top was built in a scratch folder on top-place-5's database and the
partition's early views. The tree builder refused the forwarded clock at once::

   [ERROR CTS-0114] Clock cfg_clk_out overlaps a previous clock.

``cfg_clk_out`` shares the ``cfg_clk`` net, so the constraints now create it only once the tree is
built. With that, the trial tree gave a mean ``cfg_clk`` arrival of 808 ps at the slow corner against
the 710 ps cap. A walk down the clock path showed why::

   u_clock_reset.u_core_clock_mux.u_clock_mux/A1     158.2 ps   slew 512.1 ps   at (43.5, 29.8) um
   u_clock_reset.cfg_divider_q_reg/CLK               265.9 ps
   u_clock_reset.u_cfg_clock_mux.u_clock_mux/Y       577.5 ps
   clkbuf_leaf_31_cfg_clk_out_regs/Y                 823.9 ps

The placer had put both clock muxes and the divider in the south-west, 190 um from the ``core_clk``
pin, and the port net also carried the four partitions' clock pins over long wires, hence the slew.
The divider was clocked at a leaf of the ``core_clk`` tree, and its output inverter was an INVx1.

Fixes, each in the flow:

* the muxes, the divider and its inverter (now INVx4) are fixed in the top row under the
  ``core_clk`` pin;
* the divider is moved to the root of the ``core_clk`` tree after the tree is built;
* each partition clock pin is fed by its own chain of BUFx12 repeaters, at most 60 um apart;
* the ``core_clk`` tree is delayed at its root, behind the divider, until its registers' mean
  arrival reaches the partitions' and the ``cfg_clk`` registers'; a partition that still leads
  gets delay buffers on its pin;
* ``cfg_clk_out`` is driven through a BUFx2 chain until it is within 8 ps of the ``cfg_clk``
  registers' mean.

On top-place-6 the stage then gave, at the slow corner (estimated wires)::

   cts: core_clk registers at 356.3 ps, partition registers at 329.7 ps, cfg_clk registers at 516.9 ps
   cts: core_clk registers at 513.6 ps, partition registers at 329.7 ps, cfg_clk registers at 516.9 ps
   cts: u_channel0 registers at 513.2 ps after 6 delay buffers
   cts: cfg_clk_out at 465.2 ps, register mean 458.1 ps over 728 registers

=====================================  ================  ================
Mean arrival, slow corner              trial tree        top-cts-1
=====================================  ================  ================
``core_clk`` registers of the top      352 ps            514 ps
``core_clk`` registers of partitions   400 to 521 ps     510 to 513 ps
``cfg_clk`` registers                  808 ps            458 to 517 ps
``cfg_clk_out`` against that mean      \-                +7 ps
=====================================  ================  ================

The partitions' figure adds the pin arrival at the top to the partition's own mean from its views.
The ``cfg_clk`` mean moved from 517 to 458 ps while the stage inserted its chains; the cause was
not found.

Setup repair after the tree started from::

   0* | ... | -132.596 | -33422.6 | -22723.1 | 1108 | _73543_/ENA

The worst endpoints are clock-gate enables. A clock gate sits above the leaf level of the tree, so
its enable, launched by a register at full latency, loses the difference. Repair made no visible
progress in 15 minutes and the run was stopped, so no database of the top after its tree exists.
The next run must bring the gates' enable paths in, for example by clustering each gate with its
registers below the same tree level, before timing repair. Hold, routing and the top's GDS were not
reached.

A second run in a scratch folder stopped before repair, so that the tree could be read. Its database
gave -134.6 ps setup, -22,968.6 ps TNS and -126.6 ps hold at the slow and fast corners with estimated
wires. The ``cfg_clk`` path now runs from the ``core_clk`` pin through the mux (25.5 ps), the divider
(69.5 ps), its INVx4 (10.0 ps) and the ``cfg_clk`` mux (55.6 ps) into a tree that reaches its registers
about 385 ps after the clock edge. The ``core_clk`` registers sit behind seven root delay buffers of
26 to 42 ps each, which the balance against ``cfg_clk`` and the partitions asked for. The cells on the
worst paths were still the unsized gates of synthesis (an INVx1 with a fanout of 13 at 147 ps, an
AND4x1 at 178 ps), which repair would resize.

A trial global route of that unrepaired database, on M2 to M7, stopped at pin access::

   [ERROR DRT-0073] No access point for u_channel1/cfg_enable (vtie_channel).
   [ERROR DRT-0073] No access point for u_channel2/cfg_enable (vtie_channel).

The pin is an M3 shape of 0.018 by 0.037 um on the partition's north edge (x 24.732 um), like its
neighbours, which found access. Why these two copies' pins have none was not found in this run.
