channel-place-1: first placement of the partition
=================================================

Trial synthesis at ``LANE_FIFO_DEPTH`` = 32 gave 10,940 cells (1,635 um2), against the plan's
estimate of 22,000. The partition was placed on a 70 x 60 um core with scan flops in place and the
chains stitched by location.

Placement ended at -510.4 ps WNS and -2,399.5 ps TNS. The worst paths all ended on scan inputs::

   Startpoint: scan_in[0] (input port clocked by core_clk)
   Endpoint: u_lane0_buffer.storage[11][30]_reg (rising edge-triggered flip-flop clocked by lane0_clk)
   -510.4   slack (VIOLATED)

The kit's scan flop checks SI against the clock whatever the level of SE, so the functional mode
timed the chains as if they captured data. The functional constraints now declare SI false while
``scan_en`` is held low, and the shift mode times the chains. With that exception the same database
met timing, the worst path being the reset into the deskew state at +74 ps.

The run also showed that the partition at depth 32 is about half its estimate, which set the depth
study of the next run.
