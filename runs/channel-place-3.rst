channel-place-3: registered reset and configuration, prefix adders
==================================================================

The first top placement showed the partitions' reset and configuration inputs as the worst paths of
the top (see top-place-1). The partition now registers ``rst_n`` and every ``cfg_*`` input at its
boundary, and its budget for those inputs rose from 500 to 700 ps. Synthesis maps adders to prefix
logic. The core is 78 x 60 um, and the scan chains keep to one clock domain each, so that no chain
crosses clocks in the functional mode.

=========================  ==========  ==========
Figure                     before      after
=========================  ==========  ==========
Cells (synthesis)          14,500      14,638
WNS (slow corner)          +26.2 ps    +84.9 ps
Standard-cell area         2,460 um2   2,473 um2
Utilization                51%         53%
=========================  ==========  ==========

The early sign-off run on this database passed the lock, placement, constrained and exceptions
checks. Hold at the fast corner reads -11.8 ps with ideal clocks, which the clock tree stage has to
repair.
