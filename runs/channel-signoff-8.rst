channel-signoff-8 and channel-signoff-9: the partition with the revised shift clock
==================================================================================

These runs rebuilt the partition from synthesis with the revised shift clock (no ``scan_clk``
port, no core clock mux, lane muxes tapped off ``core_clk``), the new outline (die 80.16 x 64.80
µm, core 78.0 x 62.64 µm), the deskew fix of review case R9 and the budget and flow changes below.
Each problem was found in the stage named, fixed, and the partition rebuilt from that stage. All
runs used 8 threads. The last flow run and channel-signoff-9 were made from commit 8cc0e16's flow
files, which the later commits of this session do not change for the partition.

Clock tree: the lane trees are the longer ones
----------------------------------------------

The plan assumed short lane trees. The first clock-tree run of the revised partition measured the
opposite, so the tap that feeds a lane mux's test input could not be delayed into place: its goal
lay before the clock edge::

   cts: u_lane0_clock_mux.u_clock_mux shift input at 73.4 ps after 0 delay buffers, goal -34.4 ps
        (core registers at 189.9 ps, lane tree 224.3 ps)

Each lane domain holds about 1,655 registers at ``LANE_FIFO_DEPTH`` = 48, the core domain 980. The
clock-tree stage (``flow/vtie_channel/clocks.tcl``) now taps the port with one BUFx12 per lane and
delays the core tree at its root until the core registers' mean meets the later lane's shift-mode
mean::

   cts: lane0_clk registers at 291.7 ps in shift mode (lane tree 224.1 ps)
   cts: lane1_clk registers at 297.9 ps in shift mode (lane tree 231.0 ps)
   cts: core registers at 295.1 ps after 4 root delay buffers, later lane at 297.9 ps in shift mode

The partition's ``core_clk`` latency in its views rose from 161.9 ps to 265.8 ps (slow corner).

Routing: hold and setup at the configuration inputs
---------------------------------------------------

The first routing run left three hold misses on paths from configuration inputs that the resizer's
hold repair did not touch, with setup slack to spare::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
       0     |       0 |       0 |            0 |    +0.0% | -16.767 | -59.498 | u_record_decode.max_step[21]_reg/D
     final   |       0 |       0 |            0 |    +0.0% | -16.801 | -59.532 | u_record_decode.max_step[21]_reg/D

A session of its own (``flow/hold_pad.tcl``, after the shift-mode hold repair) now pads each
endpoint that still misses hold with buffers at its pin while its setup slack stays above 30 ps.
With hold buffers (HB4xp67) one buffer took the whole setup slack at the slow corner (-0.5 ps
left), so it uses BUFx2_ASAP7_75t_R. The first pad session crashed (signal 11) on path objects left
stale by the first insertion; it now takes the endpoint names first. With both fixes all five
misses held, and setup fell to -3.5 ps on ``cfg_offset[47]`` into its register: the root delay of
the core tree puts about 13 ps of 5% derates into the window between setup and hold on these
ports. The top had at least 178 ps of setup slack on every path into the partitions'
configuration and reset pins (top-signoff-7, queried on its final database), so the top's share of
these inputs was cut from 650 ps to 600 ps (*Vestry-TIE specification*, section "Port budgets of the
partition"). The rebuilt partition then needed no pad at all.

Sign-off
--------

channel-signoff-8 failed on one item::

   FAIL  slack  29 of 30 items passed
         fail hold/shift/FF: -0.000222 ns (at least 0), u_lane0_buffer.storage[8][14]_reg/QN to
         u_lane0_buffer.storage[10][15]_reg/SI; 1 of 4389 endpoints miss, by 0.000222 ns in all

The shift-mode hold repair keeps 3 ps of margin on global-route parasitics, and the routed hop came
out at zero. The final stage now starts with a shift-mode session (``flow/shift_swap.tcl``) that
lists, for each chain hop holding by less than 3 ps on the extracted layout, the launching flop or
the first cell back from the endpoint that has a slower twin, and the functional hold ECO makes
each swap where every functional setup path through the cell keeps 10 ps. A 1 ps threshold listed
10 cells and missed the failing hop, which held by more than 1 ps in that session because sign-off
clocks the gated registers through their clock gates with the test enable high; at 3 ps, 175 cells
were swapped, and the slack check passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - channel-signoff-7 (old outline)
     - channel-signoff-8
     - channel-signoff-9
   * - Verdict
     - PASS
     - FAIL (slack)
     - see below
   * - Setup, SS (final stage session)
     - +4.2 ps
     - +9.4 ps
     - +9.4 ps
   * - Hold, shift, FF (sign-off)
     - +0.8 ps
     - -0.0002 ps
     - passed
   * - Die, core
     - 4,982.7, 4,673.9 µm²
     - 5,194.4, 4,884.4 µm²
     - 5,194.4, 4,884.4 µm²
   * - Cell area (sign-off), utilization
     - 2,832.4 µm², 60.6%
     - 2,827.5 µm², 57.9%
     - 2,827.5 µm², 57.9%
   * - Placed area with taps (own cell report), utilization
     - 2,855 µm², 61.1%
     - 2,851 µm², 58.4%
     - 2,851 µm², 58.4%
   * - Shift-mode SI buffers (clock-tree and routing stages)
     - 744 + 126
     - 606 + 169
     - 606 + 169

Utilization misses by 0.4 points by the specification's definition (taps included). The revision
expected most of the 870 shift-mode SI buffers to go with the balanced clock, but they serve chain
hops between neighbouring flops of one domain, whose local skew the change does not touch: 775
remain (about 45 µm²). The die-area ceiling of 5,200 µm² caps the core at about 4,891 µm², so 58%
needs at most 2,837 µm² of cells. The row stays in ``signoff/pending``.

Not run on this partition: the flat timing, the Gray bus report and the scan shift simulation,
which need the routed top of the same design.
