top-place-2: the merge loop and the partition's clock latency
=============================================================

With the channels free of rows the top placed and legalized. Timing repair stopped at -171.7 ps WNS
and -89,246 ps TNS. Of the violating endpoints, the merge's select-and-pop loop dominated::

   77 u_queue3.*   72 head_key0*   65 head_key1*   43 u_queue1.*   39 u_merge.*

The loop runs from the head registers through 56-bit modular compares to the pop and back. Yosys
mapped those compares to ripple carries. Synthesis now maps adders to Kogge-Stone prefix logic, which
a unit synthesis of the merge put at +85 ps with ideal clocks. The next run rebuilds both levels with it.

Hold at the fast corner read -701.9 ps, from ``u_channel1`` into ``u_queue1.in_time_q[50]``. The
partition's timing view, written from a placed database without a clock tree, carries 476 ps of
clock latency on its unbuffered clock nets, so its outputs appear to change long after the top's
registers capture. That figure is an artefact of the stage and is not repaired here; the views of the
partition are to be written after its clock tree.

By the plan's definition (top cells, SRAMs and partition outlines over the core) the top stood at
51.7%, under the 53% target.
