channel-signoff-4: partition with gated registers timed in shift mode
=====================================================================

The partition was built again from the clock tree after channel-signoff-3, with two changes to the flow.
The shift-mode hold repair now holds the clock gates' test enables at 0, so that OpenSTA passes the
clock through the gates and times the gated registers, as sign-off does. The routing stage now repairs
on global-route parasitics in three sessions of their own: setup with the slow corner alone, then
functional hold, then shift-mode hold, before detailed routing.

Most scan hops between neighbouring flops have 3 to 5 ps of hold slack at the fast corner. Counted on
the clock-tree database, the endpoints below each margin were::

   margin (ps)    0    1    2    3     4     5
   endpoints    157  221  428  766  1150  1584

A margin of 3 ps was chosen. After the tree the shift repair added 766 buffers, and after global routing
another 124, where the stage's report read setup +2.1 ps, functional hold +10.8 ps and shift hold
+3.0 ps. Detailed routing ended with 0 violations. ``signoff run signoff/vtie_channel.toml --record``
then gave::

   PASS  slack        ...
           hold/shift/FF: 0.000315 ns (at least 0), u_lane1_buffer.storage[7][20]_reg/QN to u_lane1_buffer.storage[6][21]_reg/SI
           setup/func/SS: 0.00243 ns (at least 0), cfg_offset[13] to u_record_decode.offset[13]_reg/D
   SIGNOFF FAIL vtie_channel (not signed off): 26 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record

The one failing item of slack was the pending row for the shift misses, which no longer had anything to
cover. The row was removed, and the run that followed without it is the partition's sign-off run of
record (see the run table). The hold ECO stage is no longer needed for the partition, and it stays out of
the chain.

==========================  ==================  ==================
Figure                      channel-signoff-3   channel-signoff-4
==========================  ==================  ==================
Setup slack, func (SS)      passes              +2.4 ps
Hold slack, func (FF)       passes              +8.1 ps
Hold slack, shift (FF)      -10.9 ps            +0.3 ps
Shift-mode hold buffers     368                 890
Utilization                 61% (2,842 um2)     62% (2,895 um2)
==========================  ==================  ==================

Utilization is still above the 58% target, and the extra shift buffers moved it up by one point.
