channel-route-1: first routing of the partition
================================================

The partition was routed for the first time on M2 to M5 from its clock-tree database: global routing,
repair on global-route parasitics, detailed routing with a fixed seed. Global routing had no overflow
(M2 38.9%, M3 38.1%, M4 18.0%, M5 5.3% of the resources), and slack before detailed routing was
+0.2 ps setup at the slow corner and +4.6 ps hold at the fast corner.

Detailed routing went from 6,572 violations after the first pass to 1,084 after the second, then
stalled at 25, almost all on M5::

   Viol/Layer          M5
   Metal Spacing        2
   Short               24

The signal pins of the north and south edges had been placed on M5, where the power straps run to the
boundary at a 2.16 um pitch. A check of the placed database found 250 signal pins lying on a strap, so
the shorts could never be routed away, and the top would have met the same pins. The run was stopped.
The signal and clock pins now sit on M3 (vertical, like M5), and the straps keep M5.

The same run's report showed a second fault, unrelated to routing::

   u_lane0_buffer.storage[23][13]_reg/SE  320.00 27918.24 -27598.24 (VIOLATED)

Both modes hold ``scan_en`` constant, and repair skips a constant net, so the 4,389 SE pins hung on one
unbuffered net. Placement now frees ``scan_en`` for its repair step, which gave the net 251 buffers.

The scan shift script found a third: the RTL's constant on each ``scan_out`` stayed on a net named like
the port after stitching, so the written netlist drove the port twice. Stitching now removes that
driver and drives the port from the chain's last flop through a buffer.

Correction to channel-cts-1
---------------------------

The skew that channel-cts-1 reported (122 ps on ``core_clk``, 135 ps on the lane clocks) mixed the fast
corner's earliest arrival with the slow corner's latest, since both corners were loaded in one
session. Measured one corner at a time on the same database, the register clock pins span 187 to
212 ps at the slow corner and 106 to 122 ps at the fast corner on ``core_clk`` (25 and 16 ps), 225 to
247 ps (22 ps) on ``lane0_clk`` and 243 to 253 ps (11 ps) on ``lane1_clk`` at the slow corner. The
partition meets the 100 ps skew limit on its own. The limit across both levels is measured by the
project's clock script on the final netlists.
