top-place-7, top-cts-3 and top-cts-4: the top rebuilt with the fixes of its first sign-off runs
==============================================================================================

The top was built again from synthesis with the flow of commit f49ec75, on 8 threads, on the partition's
early views of channel-signoff-5. Its clock-tree stage shared the machine with the partition's routing.

Placement (top-place-7)
-----------------------

::

   tie nets      TIEHI of 256 loads split into 16 cells, TIELO of 38 loads into 3
   repair        scan_en, scan_mode and scan_clk freed for repair_design
   setup         -3.7 ps, TNS -23.0 ps (placement parasitics)
   area          30,117 um2, 11.0 min

A first placement with the resizer's ``repair_tie_fanout`` (one tie cell for each load, 294 cells) gave
the same setup slack and the same maximum legalization displacement, 66.9 um; that displacement therefore
does not come from the tie cells, as an earlier trial had been read. The project's own split (16 loads a
cell) was kept, with fewer cells at the SRAM edges.

Clock tree (top-cts-3)
----------------------

43.4 minutes. Every lock-up latch behind a partition got its own clock buffer (16). Setup repair took the
worst slack from -84.1 ps to +0.1 ps on its own estimate; the stage's report after it read -5.9 ps.

::

   functional hold   98 buffers, then -15.2 ps (scan_out[7] from axi_rdata[3]_reg, cfg_clk into a
                     port timed against the core_clk mean, as in top-route-3)
   shift hold        -236.0 ps and 1,078 endpoints before, 1,084 buffers, +3.0 ps after
   setup after both  -7.4 ps, TNS -153.4 ps
   area              30,399 um2

Clock slew at TT on placement parasitics, all register clock pins, by a session of our own that reads the
stage's database and the functional SDC: 29 pins over the 60 ps limit, worst 74.9 ps. 28 of them sit on
four leaf nets of the core_clk tree, each of which also carries the two clock pins of a queue SRAM
(25 fF each) that ``attach_sram_clocks`` hung there after the tree was built. The last is the clock pin of
one clock gate (``_73372_``, 73.2 ps), 109 um from the leaf buffer that drives it.

Trial with an SRAM clock buffer (top-cts-4)
-------------------------------------------

In a separate build folder, on 4 threads beside the top's routing, the clock-tree stage ran again from the
same placement with one change: each SRAM gets a BUFx12 of its own beside its clock pins, fed from the net
that feeds the nearest register leaf buffer, so that it stands beside that leaf buffer. 57.0 minutes.

::

   clock slew at TT      1 pin over 60 ps (the clock gate above, 73.2 ps); next worst 50.9 ps
   setup after repair    -5.7 ps; -8.8 ps after both hold repairs
   functional hold       216 buffers, then -18.6 ps
   shift hold            1,071 buffers, +3.0 ps after
   area                  30,402 um2

The change is in the flow (``flow/vtie_top/clocks.tcl``), and the top's routing stage of this session
(top-route-4) runs from top-cts-3, without it.
