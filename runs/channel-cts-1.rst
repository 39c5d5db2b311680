channel-cts-1: first clock tree of the partition
================================================

The partition's timing views had been written from the placed database, whose clock nets were still
unbuffered; the top then read 741 to 1,309 ps of clock latency on ``core_clk`` (top-place-3). A clock
tree stage now follows placement: LVT buffers (BUFx4 to BUFx12) with sink clustering, the constraints
read again with the tree built so that port budgets count from the mean arrival, setup repair at the
slow corner and hold repair at the fast corner with a 15 ps margin.

=========================  ==============  ==============
Figure                     channel-place-3 channel-cts-1
=========================  ==============  ==============
WNS (slow corner)          +67.1 ps        +0.1 ps
Hold WNS (fast corner)     -11.8 (ideal)   +3.8 ps
Hold buffers               none            748
Standard-cell area         2,469 um2       2,710 um2
Utilization                53%             58%
=========================  ==============  ==============

The views written from this database give ``core_clk`` 154 to 189 ps of latency. Two figures miss
their targets::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   core_clk rise -> rise   min 90.61  max 212.51   skew 121.89

Hold is met, but not with its 15 ps margin. The skew in each domain (122 ps on ``core_clk``, 135 ps on
the lane clocks, from ``report_clock_latency``) is over the 100 ps limit, since the tree builder
balances the gated branches against the free ones only coarsely. The utilization came to the 58%
target exactly, with the hold buffers counted. Routing, extraction and the cross-level figures have
not been run.
