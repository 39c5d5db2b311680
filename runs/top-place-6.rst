top-place-6: measure paths shortened, clock cells at the clock entry, chains through the partitions
====================================================================================================

top-place-5 and a first placement on the same RTL with joined chains ended at -25.4 ps, on a path
of 24 cells from ``edge_strobe[0]_reg`` through the slot-1 strobe history mux into the 56-bit
comparison of ``u_measure.stage2_use_previous[1]_reg``, and the expected-time adder behind it.
``vtie_measure`` now forms both comparisons and every expected-time sum from registers, and the strobe
flags only pick a result. Placement on that RTL gave -11.2 ps WNS and -152.3 ps TNS, led by
``cfg_ui[1]_reg`` into ``u_measure.expected_time[16]_reg`` and by partition outputs into the
channel counters.

This run adds the clock muxes and the divider fixed under the ``core_clk`` pin (top-cts-1), the top's
eight chains passing through two partition chains each with 16 lock-up latches, and the partition's
pins on M3 (channel-route-1)::

   scan: chain scan_in[0] passes u_channel0 scan_in[0]
   scan: chain scan_in[0] passes u_channel0 scan_in[2]
   scan: chain scan_in[0] -> scan_out[0]: 739 flops
   scan: 16 lock-up latches
   pass  16 of 16 partition chains joined into the top's chains

====================  ===========  =========  ===========
Figure                top-place-5  RTL fix    top-place-6
====================  ===========  =========  ===========
WNS (slow, ideal)     -18.0 ps     -11.2 ps   -2.6 ps
TNS                   -187.3 ps    -152.3 ps  -5.7 ps
Cell area             29,902 um2   30,185 um2 30,178 um2
====================  ===========  =========  ===========

The floorplan and scan check passes on this database. Hold before the tree (-19.2 ps with ideal
clocks) is not meaningful.
