top-place-4: views with the partition's tree, shorter top paths
===============================================================

The top was placed again with two changes: the partition's views written after its clock tree
(channel-cts-1), and RTL changes in the classifier, the measure unit and the queues that shorten the
paths named in top-place-3 without changing any latency. The RTL for this run was the working tree
of that change, before its last edits; top-place-5 repeats the run on the committed RTL.

=========================  ==============  ==============
Figure                     top-place-3     top-place-4
=========================  ==============  ==============
WNS (slow corner)          -151.0 ps       -18.4 ps
TNS                        -53,518 ps      -969 ps
Failing endpoints          1,535           235
Hold WNS (ideal clocks)    -701.6 ps       -18.2 ps
Placed standard cells      29,978 um2      29,911 um2
=========================  ==============  ==============

The partition inputs left the list of failing endpoints. With the built tree, the required time of
``u_channel3/cfg_enable`` moved from 69.7 ps to 777.1 ps after the launching edge, and the path has
480.7 ps of slack. The worst endpoints are now spread over the
merge's selected key, the measure unit's second stage and the burst summary, each within 15 ps::

   -18.35 scan_out[1]
   -15.21 u_merge.select_key_q[46]_reg/D
   -14.41 u_measure.stage2_secondary1[54]_reg/D
   -13.30 summary_data[98]_reg/D

``scan_out[1]`` is a scan output timed in the functional mode against a 700 ps output budget; it
carries nothing in that mode. The placed slow-corner WNS is within 5% of the period (44 ps) at this
stage, before the top's own clock tree.
