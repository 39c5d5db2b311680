top-place-3: prefix adders and registered partition inputs
==========================================================

Both levels were synthesized again with adders mapped to Kogge-Stone prefix logic, and the partition
registers its reset and configuration at its pins with a 700 ps budget. The top has 38,984 cells of its
own.

=========================  ==============  ==============
Figure                     top-place-2     top-place-3
=========================  ==============  ==============
WNS (slow corner)          -171.7 ps       -151.0 ps
TNS                        -89,246 ps      -53,518 ps
Failing endpoints          1,835           1,535
Hold WNS (ideal clocks)    -701.9 ps       -701.6 ps
Placed standard cells      29,829 um2      29,978 um2
=========================  ==============  ==============

The worst endpoints are still the partitions' inputs, for a reason that lies in the views and not in
the wires. The timing view of the partition, written from a database without a clock tree, asks for
``cfg_enable`` 741 ps before the clock edge::

   861.9 ^ u_channel3/core_clk (vtie_channel)
  -741.3  120.6   macro clock tree delay
   -50.9   69.7   library setup time
  -151.0   slack (VIOLATED)

Its ``min_clock_tree_path`` on ``core_clk`` is 741 ps and its ``max_clock_tree_path`` 1,309 ps: the
unbuffered clock nets of about 4,300 flops. The partition now gets a clock tree stage before its views
are written.

Of the top's own logic, 265 endpoints are worse than -44 ps. The worst are the classifier's burst
counter (-100.7 ps), the queues' drop pulse (-92.0 ps) and the measure unit's violation and keep
flags (-92.0 ps), and after them the merge's head keys. These are RTL work for the next run.

