channel-signoff-3: partition with lane hold inside and the wider configuration window
====================================================================================

The partition was built again from placement after channel-signoff-2: the top keeps 650 ps of the
configuration inputs, the sign-off configuration holds the lane words against the pin, and the
shift-mode repair before routing keeps 15 ps of margin. Routing ended with 0 violations, and
``signoff run signoff/vtie_channel.toml`` gave::

   OPEN  slack        27 of 30 items passed
           fail hold/shift/SS: -0.006041 ns (at least 0), scan_in[0] to u_lane0_buffer.storage[31][9]_reg/SI; 4 of 8679 endpoints miss
           fail hold/shift/FF: -0.010886 ns (at least 0), u_record_decode.spare_time[16]_reg/QN to u_record_decode.base_polarity_reg/SI; 134 of 8679 endpoints miss
   FAIL  record       18 of 19 items passed
   SIGNOFF FAIL vtie_channel (not signed off): 26 passed; failed: record; open: slack

Functional hold and setup now pass at every corner, as do sdc, gate-level simulation, the port buffers,
DRC, LVS by tracing, IR drop, power and coverage. The record check fails only because the hold figure
moved from the recorded -52.6 ps; the run was not recorded again, since the shift misses are still open.

The shift misses are scan hops into gated registers. The flow's shift repair before routing does not see
them: OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, while sign-off
times those registers. A hold ECO stage on the routed database (``make eco-channel``) times them by
holding the gates' test enables at 0, and on the extracted layout it reproduced sign-off's -10.886 ps on
this path exactly. It added 428 hold buffers, but its detailed routing then stopped at DRT-1231, a pin
without an access point next to a new buffer, once in each of two attempts on a different pin. The stage
was stopped and is not yet part of the chain from routing to the final database.

==========================  ==================  ==================
Figure                      channel-signoff-2   channel-signoff-3
==========================  ==================  ==================
Setup slack, func           +27.1 ps            passes
Hold slack, func            -8.1 ps (FF)        passes
Hold slack, shift           -10.3 ps (FF)       -10.9 ps (FF)
sdc check                   fails (lane budget) passes
Utilization                 n/a                 61% (2,842 um2)
==========================  ==================  ==================
