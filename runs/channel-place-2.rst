channel-place-2: depth 48
=========================

``LANE_FIFO_DEPTH`` must come nearest 22,000 cells within 16 to 48. Each buffer entry costs about
110 cells per lane, so the largest depth is the nearest. At depth 48 synthesis gave 14,500 cells,
still 34% under the estimate. Nothing was added to reach the estimate. The corrected planned size of
the partition is about 14,500 cells.

On an 80 x 60 um core the placement met timing:

=========================  ==========
WNS (slow corner)          +26.2 ps
TNS                        0
Standard-cell area         2,460 um2
Utilization                51%
=========================  ==========

At 51% the core had room to spare against the 58% target, so the next run narrowed it to 78 um.
