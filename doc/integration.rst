Vestry-TIE integration notes
============================

Vestry-TIE is delivered as one ASAP7 hard macro, ``vtie_top``, that contains four placed copies
of the ``vtie_channel`` partition and six SRAM macros. The chip carries one such macro for every
four input channels. It is placed with its south edge facing the PHY, where the lane pins of
each channel enter below that channel's partition. The result stream, trigger, AXI4-Lite,
``irq``, clock, reset and scan pins are on the north edge, with ``core_clk`` at its centre.


Hand-off views
--------------

The Makefile builds the following views from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - Layout of ``vtie_top`` with the partitions and SRAMs
   * - LEF
     - Abstract of ``vtie_top``, pins, blockages and supply pins on M9
   * - Liberty, one per corner
     - Timing model of the macro with its insertion delays (SS 0.63 V 100 °C and FF)
   * - Netlist
     - Verilog netlist of ``vtie_top`` and ``vtie_channel`` after routing
   * - SPEF
     - Parasitics of each level, one file per corner
   * - SDC, one per mode
     - Constraints of ``func`` and ``shift``

The SDC files are kept in the repository and exist before any layout run. The GDS, LEF,
Liberty, SPEF and routed netlist exist only after the layout runs of both levels have
finished. Until then only the synthesized netlist is available. A view built from a database
that is not signed off is marked as such in the README, and figures that rest on the SRAMs'
typical-only models are estimates.


Clocks and resets to provide
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Input
     - Requirement
   * - ``core_clk``
     - 1.125 GHz from the chip PLL. The macro divides it by two for ``cfg_clk``.
   * - ``ch<c>_lane<l>_clk``
     - 500 MHz ±300 ppm from the PHY. Both lanes of a channel must come from one transmitter
       clock. Channels may differ by up to 600 ppm.
   * - ``scan_clk``
     - 100 MHz from the test pin, used in scan shift only
   * - ``rst_n``
     - Asynchronous, active low, at least 16 ``core_clk`` cycles with ``core_clk`` and every lane
       clock running
   * - ``ch<c>_lane<l>_rst_n``
     - Asynchronous from the PHY, active low, at least 8 lane cycles with the lane clock running

The AXI4-Lite master must be clocked from ``cfg_clk_out``, which is balanced within 30 ps of the
mean ``cfg_clk`` arrival at the macro's AXI registers. Insertion delay inside the macro is at
most 590 ps for ``core_clk`` and the lane clocks and 710 ps for ``cfg_clk``, matching the PHY and
fabric blocks fed from the same roots. Hold ``scan_mode`` and ``scan_en`` at 0 in functional
operation.


Ports and power
---------------

The ports, their timing budgets, the formats and the register map are given in *Vestry-TIE
interface*, sections "Ports of vtie_top" and "Port timing of vtie_top". The macro's supply pins
are on M9, and M8 and M9 inside the macro carry its mesh. The macro uses up to 3% static IR drop
per rail from its own supply pins, so the chip grid must keep its own drop to the pins within
the chip's budget.
