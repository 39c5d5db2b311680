Vestry-TIE integration notes
============================

Vestry-TIE is delivered as one ASAP7 hard macro, ``vtie_top``, which contains four placed copies of
the channel partition ``vtie_channel`` and six SRAM macros. You place one macro for every four input
channels, with its south edge facing the PHY. It runs at 1.125 GHz and is timed at SS (0.63 V,
100 °C), TT (0.70 V, 25 °C) and FF (0.77 V, 0 °C), in two modes, ``func`` and ``shift``. The kit's
SRAMs have only a typical view, which every corner loads with ±10% derates, so the setup and hold
figures of the paths at the SRAM pins are estimates at every corner.

The block carries two rounds of functional ECO on the routed partition of release 1.0, and the top's
own layout is that of release 1.0. Each level gives SIGNOFF PASS on its own (channel-eco-signoff-3,
and top-eco-signoff-4 with the patched partition's views), and the project's own checks pass on the
patched block, but the block is not signed off as a whole until one ``make signoff`` from a clean
checkout passes at every level, which has not been run. The ECO changes no port, pin, outline or clock
tree of the partition, so the four instances keep their wiring. Release 1.0 itself was signed off as channel-signoff-14 and top-signoff-17
(layout top-route-10). Figures marked *revised* come from top-route-9 and channel-signoff-10 unless
a run is named; the signed-off build of top-route-10 has the same RTL, outline, pins and partition
placement, and its figures are given where they were measured. Figures marked *old build* come from the
final databases of top-route-5 (with the final stage of top-signoff-6) and channel-signoff-6, before the
revision: the shift clock now enters each partition through ``core_clk``, the partition's ``scan_clk``
port is gone, and both outlines grew. Take those again from the revised views.


Outline and pins
----------------

The revised die is 350.64 x 175.32 µm (*Vestry-TIE specification*, section "Floorplan
computation"). Every signal pin is on M5, at the north or south edge, as a 0.024 x 0.084 µm shape.
The positions below are the pin centres, counted from the west edge, in the revised abstract
(``make handoff`` on top-route-9, as on top-route-8; the abstract of top-route-10 has the same pins).

.. list-table::
   :header-rows: 1
   :widths: 42 10 48

   * - Pins
     - Edge
     - Position
   * - ``ch<c>_lane<l>_clk``, ``_rst_n``, ``_data``, ``_ctrl`` (70 per channel)
     - south
     - 21.0 to 61.2 µm for channel 0, 110.0 to 150.2 µm for channel 1 and 288.0 to 328.2 µm for
       channel 3, below ``u_channel<c>``
   * - ``core_clk``
     - north
     - 175.31 µm, the centre of the edge
   * - ``res_*``, ``trigger``, ``axi_*``, ``irq``, ``cfg_clk_out``, ``rst_n``, ``scan_out``
     - north
     - 159.7 to 186.8 µm, with the upper bits of ``axi_araddr`` and ``axi_awaddr`` up to 330.8 µm
   * - ``scan_clk``
     - north
     - 167.92 µm
   * - ``scan_en``, ``scan_mode``
     - north
     - 301.8 to 302.0 µm
   * - ``scan_in``
     - north
     - 329.2 to 330.2 µm
   * - ``VDD``, ``VSS``
     - top
     - M9 stripes (32 VDD, 32 VSS) and M8 stripes (16 VDD, 16 VSS), 1.6 µm wide at a 10.8 µm
       pitch over the whole core

The ports, their formats and the register map are given in *Vestry-TIE interface*.


Clocks
------

Drive ``core_clk`` from the chip's PLL and the eight lane clocks from the PHY. The block divides
``core_clk`` by two into ``cfg_clk`` for its AXI4-Lite registers and drives that clock out on
``cfg_clk_out``. You must clock your AXI4-Lite master from ``cfg_clk_out``.

The insertion delay is counted from the block's pin to every flop, through the partitions, for a
rising edge. The figures below are the clock-tree paths of the signed-off block's timing models
(``make handoff`` on top-route-10), which are measured with an ideal transition at the pin. The earliest
``scan_clk`` path ends at the lock-up latches, which take the shift clock from its pin. With the
``BUFx4_ASAP7_75t_R`` driver that the block is signed off with, the flat timing of the signed-off
layouts reads, from the pin to every flop (mean, latest): ``core_clk`` 524.4 and
564.9 ps at SS, 308.7 and 339.8 ps at FF; ``cfg_clk`` 477.1 and 502.3 ps at SS, 266.4 and 284.3 ps
at FF; the lane clocks 226.4 to 229.3 and at most 233.7 ps at SS; ``scan_clk`` in ``shift`` 539.4
and 591.4 ps at SS with 90.1 ps of skew, 308.7 and 346.8 ps at FF with 73.5 ps (flat timing on
top-route-10).

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 18 18 12

   * - Clock
     - Period
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Cap (ps)
   * - ``core_clk``
     - 888.9 ps
     - 422.4 to 560.1
     - 312.1 to 418.8
     - 248.7 to 337.8
     - 590
   * - ``cfg_clk``, from ``core_clk``
     - 1777.8 ps
     - 394.5 to 497.5
     - 282.3 to 360.8
     - 219.1 to 282.3
     - 710
   * - ``ch<c>_lane<l>_clk``
     - 1999.4 ps
     - 179.9 to 212.4
     - 133.5 to 156.0
     - 107.3 to 124.1
     - 590
   * - ``scan_clk`` (``shift``)
     - 10 ns
     - 31.7 to 560.4
     - 23.3 to 419.3
     - 18.6 to 337.4
     - none

``cfg_clk_out`` leaves the block within 30 ps of the mean ``cfg_clk`` arrival at the AXI4-Lite
registers, so the interface budgets hold for a master on ``cfg_clk_out``. The signed-off offset is
+17.8 ps at SS and -2.0 ps at FF (flat timing on top-route-10; top-route-9 had +25.9 ps and +3.1 ps);
the old build's was +0.4 ps and -9.1 ps. Its timing model relates the
AXI4-Lite ports to ``core_clk``, because ``cfg_clk`` is generated inside, and the block's SDC
relates their budgets to ``cfg_clk_out`` with a multicycle path of two ``core_clk`` cycles.

The timing models' arcs contain the block's own clock trees. Time the block with propagated
clocks. With ideal clocks OpenSTA takes the clock-tree path out of every arc.


Resets
------

``rst_n`` resets the whole block, and each ``ch<c>_lane<l>_rst_n`` resets one lane. All resets are
asynchronous and active low, and each is synchronized inside the block.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Reset
     - Minimum low time
     - Condition
   * - ``rst_n``
     - 16 ``core_clk`` cycles (14.2 ns)
     - ``core_clk`` and every lane clock running
   * - ``ch<c>_lane<l>_rst_n``
     - 8 lane cycles (16 ns)
     - that lane's clock running

Start ``core_clk`` and all eight lane clocks before you release ``rst_n``, and keep them running
through it. A lane whose clock is stopped keeps its write side out of reset. Lane resets are
independent of ``rst_n`` and of each other, and a lane reset affects only its channel. The
``core_clk`` and ``cfg_clk`` domains cannot be reset alone.

``cfg_clk_out`` keeps running through a block reset. The first AXI4-Lite handshake can happen at
the 13th or 14th ``core_clk`` rising edge after ``rst_n`` rises. When ``rst_n`` falls, the reset
acts at the second or third ``cfg_clk_out`` rising edge, and your master must drop every transfer
whose response has not completed by then. The reasons for these figures are given in *Vestry-TIE
specification*, section "Resets", and the behaviour at the ports in *Vestry-TIE interface*, section
"Resets at the ports".
Hold ``scan_mode`` and ``scan_en`` at 0 in functional operation.


Scan
----

The block has full scan with ICG clock gates whose test enable is ``scan_en``. In ``shift``
(``scan_mode`` and ``scan_en`` at 1) the shift clock takes the place of every functional clock. It
enters at the top's ``core_clk`` mux, which selects ``scan_clk``, and reaches every register
through the core clock's trees. The partitions take the mux output on their ``core_clk`` pins, and
their lane clock muxes take their test input from the partition's ``core_clk`` net, so that every
register shifts at the mean arrival of the core registers. The ``cfg_clk`` mux takes its test
input from the ``core_clk`` mux output. The flat ``scan_clk`` skew over both levels is held to
100 ps like any other domain (*Vestry-TIE specification*, section "Clocks and modes").

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Use
   * - ``scan_clk``
     - Shift clock, 100 MHz
   * - ``scan_mode``
     - Selects ``scan_clk`` at every clock mux
   * - ``scan_en``
     - Makes every scan flop take ``SI``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains, each budgeted 2 ns in and out against ``scan_clk``

The clock muxes are plain AO22 cells. Change ``scan_mode`` only while ``scan_clk``, ``core_clk``
and every lane clock are held low, and keep it constant through a test. In ``shift``,
``cfg_clk_out`` carries ``scan_clk``, so hold your AXI4-Lite master in reset or make it ignore the
interface while the block shifts. Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is not
timed, and a tester that captures that way needs the chip's own capture constraints.

In the old build each top chain passes one lane chain (1,655 flops) and one core chain (490
flops) of a partition and then the top's flops, 2,883 flops in chains 0 to 6 and 2,873 in chain 7,
as the floorplan and scan check counts them on the final databases of top-route-5 and
channel-signoff-6. One load therefore takes 2,883 shift cycles, 28.8 µs at 100 MHz. Two lock-up
latches join the partition's chains in each top chain, 16 in all (top-cts-3). The old build had the
former shift clock, with a ``scan_clk`` port on each partition, and a ``scan_clk`` skew of 592.1 ps
(flat timing on top-route-5). In the revised build the scan flush traces 2,906 flops in chains 0
to 5, 2,901 in chain 6 and 2,873 in chain 7, each through two partition chains and two lock-up
latches, and passes on both final netlists (scan flush on top-route-9 and on the signed-off top-route-10): one load takes 2,906 shift
cycles, 29.1 µs at 100 MHz.


Supplies and power grid
-----------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. The top has a mesh on M8 and M9 at a
10.8 µm pitch, M7 straps at the same pitch, and M5 and M6 straps in its own area. The partitions
have rails on M1 and M2 and straps up to M5, and the top joins their M5 pins from M6. The abstract
gives both M9 and M8 stripes as supply pins, so your grid can land on either layer.

Static IR drop is limited to 3% per rail inside the block, shared as 1.5% in each partition from
its own pins and 1.5% at the top from the block's pins. The drop of your grid up to the block's
pins must therefore come out of the chip's own budget. The SRAMs are taken at 1.5 mW (128x64) and
2.5 mW (256x128).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - Limit
     - Static IR drop, revised (old build)
   * - ``vtie_channel``
     - 1.5%
     - 0.104% (VDD), 0.096% (VSS), channel-signoff-10 (0.095% and 0.101%, channel-signoff-6)
   * - ``vtie_top``
     - 1.5%
     - 0.83% on the worst rail, top-signoff-17 and top-signoff-14 (0.78%, top-signoff-7)


Power
-----

Power is taken at TT with the activity of the testbench's run ``workload`` on each level's final
netlist. The top's figure reads the partitions through their timing views, which carry no power, so the
block's total adds the four partitions. The SRAMs have typical-only models, whose Liberty charges
1.345 pJ on every clock edge whether or not the SRAM is used, so every figure is an estimate.
Sign-off's figure for the top, 80.68 mW (top-signoff-7), 81.61 mW on the revised top
(top-signoff-14) and 81.72 mW on the signed-off top (top-signoff-17), adds 11.0 mW for the SRAMs a second time from its own per-macro allowance; the
table leaves that out. The revised top's breakdown by group was not taken. The breakdown by group (clock network,
registers, logic, repair and hold buffers, SRAMs) is in the run record top-cells-power.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Top, own cells and SRAMs
     - Each partition
     - Block
   * - ``func``
     - 52.5 mW on the revised top: own cells 21.5 mW and SRAMs 31.0 mW (top-signoff-14); on
       top-route-5 the clock network took 13.1 of the own cells' 21.1 mW (top-cells-power)
     - 4.36 mW (channel-signoff-6), 4.52 mW on the revised partition (channel-signoff-10)
     - about 70.6 mW
   * - ``shift``
     - open item
     - open item
     - open item


Lanes
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - Value
   * - Lane clock
     - 500 MHz ±300 ppm, high for 45 to 55% of each period
   * - Lanes of one channel
     - From one transmitter clock, so they share the mean frequency
   * - Channels
     - May differ by up to 600 ppm
   * - Lane word at the pin
     - Stable from 900 ps after a lane clock edge at the pin until the next edge
   * - Lane-to-lane skew
     - At most 8 words
   * - ALIGN words
     - On both lanes in the same slot, 24 to 128 slots apart
   * - Channel offsets
     - For every ordered pair of enabled channels, (offset_a + window_a) - (offset_b +
       window_b) + guard_b + lag_b must not exceed 232 ns, as derived in *Vestry-TIE
       specification*, section "Queue time and the spread of channel offsets"

The testbench's run ``workload`` exercises these rules at full load. Its four channels run at +300,
-300, +150 and 0 ppm with +8, -8, +8 and -8 words of lane-to-lane skew, and ALIGN every 64, 96, 80
and 128 slots. Every channel's probe-delay offset and guard are 0. It rests on the rule that both
lanes of a channel share the transmitter frequency while channels differ, here by 600 ppm between
channels 0 and 1. The run sends 1,500 slots, takes 4,261 ``core_clk`` cycles, checks 4,903 results
and drops no record (top-signoff-7). CI runs it on the RTL. The
whole sign-off runs also ran it on the final gate-level netlists, the top's with the partitions
in RTL (top-signoff-7) and the partition's inside the RTL top (channel-signoff-7), in zero-delay
simulation from four initial states, and it passed there with the same figures.


Routing keep-outs
-----------------

The abstract obstructs M1 to M7 over the block from 1.08 µm to 349.54 µm in x, the whole height
(``make handoff`` on top-route-9). Do not route signals over the block. M8 and M9 above it carry the block's grid,
which you connect to with your own power stripes. Reach the signal pins on M5 from outside the
block's edge.


Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the final databases of both levels,
then checks them as you would read them. ``HANDOFF_SOURCE`` and ``HANDOFF_OUT`` move the databases
read and the views written.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Files
     - Contents
   * - ``gds/vtie_top.gds``
     - The block with the partitions merged in. The SRAM cells are empty, since the kit has no
       layout for them.
   * - ``gds/vtie_top_own.gds``, ``gds/vtie_channel.gds``
     - Each level's own layout, the top with an empty partition cell
   * - ``lef/vtie_top.lef``, ``lef/vtie_channel.lef``
     - Abstracts with pins as placed, obstructions on M1 to M7 (the partition's on its own layers)
       and supply pins on M8 and M9 (the partition's on M5)
   * - ``liberty/vtie_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models with min and max clock-tree paths, one corner each, with the ``func`` and
       ``shift`` arcs merged and conditioned on ``scan_mode``
   * - ``netlist/vtie_top.v``, ``netlist/vtie_channel.v``
     - Logical netlists, tie cells included
   * - ``netlist/vtie_top_physical.v``, ``netlist/vtie_channel_physical.v``
     - Netlists with fillers, decaps and taps and their supply connections
   * - ``spef/vtie_top_SS.spef`` and the other corners, likewise for ``vtie_channel``
     - Parasitics. The kit has one set of extraction rules for every corner, so the three files
       of a level are the same extraction.
   * - ``sdc/vtie_top_SS.func.sdc``, ``.shift.sdc`` and the other corners
     - Constraints for each corner and mode, with clocks at the block's pins, port budgets and
       exceptions with their reasons

The budgets in the SDC count from the clock at the block's pin. The block's own constraints count
them from the mean clock arrival at its port registers, which differs by corner, so each corner
has its SDC, and you use it with that corner's timing model.

The check reads the abstract and each timing model with the block as a macro in a small wrapper
netlist, times the block's ports against that corner's SDC in both modes, and links each netlist
with the kit's cells, reading the parasitics of the logical ones. It fails on a missing view, a pin
that the abstract and the timing model do not share, or a cell without a view. It does not read
the GDS. On the patched block (``make handoff``, which reads the patched partition and the top's 1.0 layout)
every view was read and every netlist linked, and the check passed. The ports met their budgets
except six scan outputs in ``func`` at SS, which miss setup by up to 32.8 ps and which the top's own
sign-off passes (top-eco-signoff-4); on top-route-10 the same outputs missed by up to 33.6
ps, and on top-route-9 by 41.8 ps. In ``shift`` the outputs hold by 18.7 ps at FF.
In ``func`` the scan outputs carry nothing. On top-route-8 the AXI4-Lite outputs also missed hold in
``shift``, by up to 11.7 ps at FF; on top-route-10 they hold by 10.1 ps at FF and 17.5 ps at TT
(18.1 ps and 31.1 ps on top-route-9).

Both differences were traced. For ``scan_out``, the block's own timing credits the clock path that the
launching register shares with the register its budget counts from, and a timing model with the
budget moved to the pin cannot. For the AXI4-Lite outputs, the SDC moves each hold budget to the pin
with the late clock arrival at its reference register (``result_data[47]``, 308.0 ps at FF on
top-route-8), where the block's sign-off counts the early arrival (269.6 ps). The 38.4 ps between the
two is the 5% derate on either side of that register's clock path, so the SDC is the more conservative
of the two. Treat these figures as the views' limits, not as the block's timing.

The timing models take no input transition into account. Their checks are single values, written
with an ideal transition at every pin, as the partition's views are. With the
``BUFx4_ASAP7_75t_R`` driver of the sign-off runs, the mean arrival at the top's registers at SS is
4.6 ps later for ``core_clk`` and 30.5 ps later for ``scan_clk`` than the views give (top-route-9).


Open items
----------

- The top's setup at SS holds by 2.0 ps (top-signoff-17), after the final stage's clock leaf and
  threshold-voltage swaps; the merge's head key loop sits at that margin, so a rebuild can miss it again.
- The flat timing of the signed-off build (top-route-10) reads ``core_clk`` at 490.0 to 564.9 ps at SS
  with 74.9 ps of skew, ``cfg_clk`` at 467.5 to 502.3 ps, ``scan_clk`` with 90.1 ps of skew at SS and
  73.5 ps at FF, and ``cfg_clk_out`` at +17.8 ps (SS) and -2.0 ps (FF) from the AXI4-Lite registers'
  mean.
- Timed through the hand-off views against their SDC, ``scan_out`` misses setup by up to 33.6 ps
  at SS in ``func`` (see "Hand-off views").
- Power in ``shift`` has not been measured.
- No document or run gives a keep-out between the block's edge and your cells.
- The partition's utilization, 60.6% in the old build, is 57.4% in the revised one
  (channel-signoff-10), inside the target window.
