top-place-1: first placement of the top
=======================================

The top was synthesized with the partitions as black boxes (38,825 cells of its own, against the
plan's 18,000) and placed on a 346.32 x 173.16 um die. The run stopped at the placement check::

   [WARNING DPL-0004] Placed in rows check failed (1386).
   [ERROR DPL-0033] detailed placement checks failed.

The 1,386 cells were end caps in the 6.9 um channels between the partitions, where a placement
blockage covered rows that the tap step had filled. The floorplan now removes every row narrower than
8 um before the taps go in, so the channels carry wires only.

Timing repair had stopped at -435.1 ps. Its worst endpoint was ``u_channel0/rst_n``, one of 1,835
failing endpoints. The partition's timing view asked for the reset more than 400 ps before the clock
edge, because inside the partition it fanned out to most of the flops. The partition now registers
the reset and its configuration at the boundary (channel-place-3).
