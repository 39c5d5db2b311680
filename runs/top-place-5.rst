top-place-5: the committed RTL
==============================

This run repeats top-place-4 on the RTL as committed, after the last edits to the classifier, the
measure unit and the queues. The top has 39,137 cells of its own after synthesis.

=========================  ==============  ==============
Figure                     top-place-4     top-place-5
=========================  ==============  ==============
WNS (slow corner)          -18.4 ps        -18.0 ps
TNS                        -969 ps         -187 ps
Failing endpoints          235             52
Hold WNS (ideal clocks)    -18.2 ps        -17.4 ps
Placed standard cells      29,911 um2      29,902 um2
=========================  ==============  ==============

The worst endpoint is again ``scan_out[1]`` in the functional mode (-18.0 ps). Of the functional
paths the merge's selected key and the measure unit's expected time are the worst, at -9.5 ps::

   -18.03 scan_out[1]
    -9.47 u_merge.select_key_q[58]_reg/D
    -9.29 u_measure.expected_time[51]_reg/D

The floorplan and scan check passes on this database: 51.8% by the plan's definition, eight chains
holding all 5,895 scan flops of the top. The top has no clock tree yet, so its hold figure is not
meaningful.

ABC maps the flattened top without honouring its delay target (the netlists for ``-D 500`` and
``-D 888.9`` were the same in a unit experiment), so path delays even out towards the slowest path.
Mapping with an honoured target is the next step for the top's synthesis.
