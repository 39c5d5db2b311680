Vestry-TIE interface
====================

Vestry-TIE is seen from outside through its lanes, its result stream and trigger, and an
AXI4-Lite register interface. The channel partition ``vtie_channel`` is a hard macro of its own
and is specified here at its ports as well. Times are in time units (TU) of 1/4096 sample,
and cycles are ``core_clk`` cycles unless stated. The rules behind the formats are given in
*Vestry-TIE specification*.


Ports of ``vtie_top``
---------------------

In the names below, *c* is the channel (0 to 3) and *l* the lane (0 or 1).

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 18 40

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Block reset, active low, at least 16 core cycles
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - ``cfg_clk`` (``core_clk`` divided by two) for the AXI4-Lite master
   * - ``ch<c>_lane<l>_clk``
     - in
     - 1
     -
     - Lane clock recovered by the PHY, 500 MHz ±300 ppm, high for 45 to 55% of each period
   * - ``ch<c>_lane<l>_rst_n``
     - in
     - 1
     - asynchronous
     - Lane reset from the PHY, active low, at least 8 lane cycles with the lane clock running
   * - ``ch<c>_lane<l>_data``
     - in
     - 32
     - ``ch<c>_lane<l>_clk``
     - Lane word
   * - ``ch<c>_lane<l>_ctrl``
     - in
     - 1
     - ``ch<c>_lane<l>_clk``
     - 1 for a control word
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - Result word valid
   * - ``res_data``
     - out
     - 64
     - ``core_clk``
     - Result word
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - Sink takes the word
   * - ``trigger``
     - out
     - 1
     - ``core_clk``
     - One-cycle pulse per merge pair with an enabled violation
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ``cfg_clk``
     - Write address handshake
   * - ``axi_awaddr``
     - in
     - 16
     - ``cfg_clk``
     - Write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ``cfg_clk``
     - Write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - Byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ``cfg_clk``
     - Write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``cfg_clk``
     - Write response
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ``cfg_clk``
     - Read address handshake
   * - ``axi_araddr``
     - in
     - 16
     - ``cfg_clk``
     - Read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ``cfg_clk``
     - Read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data
   * - ``axi_rresp``
     - out
     - 2
     - ``cfg_clk``
     - Read response
   * - ``irq``
     - out
     - 1
     - ``cfg_clk``
     - Interrupt, active high, level
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - ``scan_clk``
     - Shift enable and scan clock select, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - Chain inputs (not connected in RTL)
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - Chain outputs (0 in RTL, stitched after placement)

Port timing of ``vtie_top``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 25 20

   * - Ports
     - Edge
     - Clock
     - Delay outside
   * - ``ch<c>_lane<l>_data``, ``ch<c>_lane<l>_ctrl``
     - south
     - ``ch<c>_lane<l>_clk``
     - input 0 to 900 ps
   * - ``res_valid``, ``res_data``, ``trigger``
     - north
     - ``core_clk``
     - output 445 ps
   * - ``res_ready``
     - north
     - ``core_clk``
     - input 490 ps
   * - ``axi_*``, ``irq``
     - north
     - ``cfg_clk``
     - input and output 710 ps
   * - every port in shift mode
     - north (scan)
     - ``scan_clk``
     - input and output 2 ns

The lane pins of channel *c* are on the south edge below ``u_channel<c>``. ``core_clk`` is at the
centre of the north edge, with ``rst_n``, ``cfg_clk_out`` and the scan pins.


Ports of ``vtie_channel``
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 18 40

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``lane0_clk``, ``lane1_clk``
     - in
     - 1
     -
     - Lane clocks
   * - ``lane0_rst_n``, ``lane1_rst_n``
     - in
     - 1
     - asynchronous
     - Lane resets, at least 8 lane cycles low
   * - ``lane0_data``, ``lane1_data``
     - in
     - 32
     - ``lane<l>_clk``
     - Lane words
   * - ``lane0_ctrl``, ``lane1_ctrl``
     - in
     - 1
     - ``lane<l>_clk``
     - 1 for a control word
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``core_clk``
     - Block reset, already synchronized by the top, at least 16 cycles low
   * - ``cfg_enable``
     - in
     - 1
     - ``core_clk``
     - Channel enable
   * - ``cfg_offset``
     - in
     - 56
     - ``core_clk``
     - Probe-delay offset in TU, two's complement, added to every delivered time
   * - ``cfg_guard``
     - in
     - 20
     - ``core_clk``
     - Guard in samples, subtracted from marker counts
   * - ``cfg_max_step``
     - in
     - 24
     - ``core_clk``
     - Largest plausible step between records, in samples
   * - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - Record valid, registered
   * - ``rec_data``
     - out
     - 64
     - ``core_clk``
     - Record or marker, registered (format below)
   * - ``stat_aligned``
     - out
     - 1
     - ``core_clk``
     - Channel delivering, registered. Falls after the last record of an aligned period.
   * - ``stat_crc_error``
     - out
     - 2
     - ``core_clk``
     - One-cycle pulse per lane (bit *l*) on a CRC mismatch
   * - ``stat_time_error``
     - out
     - 1
     - ``core_clk``
     - One-cycle pulse when an implausible time is dropped
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Scan clock, shift enable and scan clock select
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     - Chain inputs (not connected in RTL)
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - Chain outputs (0 in RTL, stitched after placement)

The configuration inputs are static. They may change only while ``cfg_enable`` is 0, except
``cfg_enable`` itself. The partition loads them when ``cfg_enable`` is 1 and no record of an earlier
enabled period is left in its decode, so an enable within 8 core cycles of a fall takes effect only once
those records have left (*Vestry-TIE specification*, "Record decode"). The port budgets of the partition are given in *Vestry-TIE
specification*, section "Port budgets of the partition".


Lane protocol
-------------

Each lane carries one word per lane clock cycle. Both lanes of a channel carry words of the
same slot, with up to 8 words of skew between them.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - ``ctrl``
     - ``data[31:24]``
     - Word
     - Other bits
   * - 0
     - any
     - data
     - Half of a record (below)
   * - 1
     - 0xBC
     - ALIGN
     - ``[23:8]`` sent 0 and ignored, ``[7:0]`` CRC-8 of this lane's data words since its
       previous ALIGN
   * - 1
     - 0x1C
     - IDLE
     - Lane 0: ``[23:0]`` = count[43:20]. Lane 1: ``[23:20]`` sent 0 and ignored,
       ``[19:0]`` = count[19:0].
   * - 1
     - other
     - error
     - Protocol error, the channel becomes unaligned

Both lanes send ALIGN in the same slot. ALIGN slots are at least 24 and at most 128 slots
apart. The CRC uses polynomial 0x07, initial value 0x00, no reflection and no final XOR, and
takes each 32-bit data word from bit 31 down. Control words are not included. For example, a
block holding the single data word 0x12345678 gives the CRC 0x1C.

The pair of words that the deskew takes from the two lanes decides what follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Lane 0 and lane 1
     - Result
   * - data and data
     - Record
   * - IDLE and IDLE
     - Marker at ``{count, 12'h000} - {GUARD, 12'h000}`` modulo 2^56
   * - ALIGN and ALIGN
     - CRC check of each lane, accumulators restart
   * - any other pair
     - Both words discarded, channel becomes unaligned and hunts from the next words

While the channel is aligned, an ALIGN on one lane only is discarded with the other lane's word
and never paired with a later ALIGN. After a single corrupted word the channel realigns at the
next ALIGN pair, and the CRC block that the lone ALIGN interrupted is not checked. While the
channel is unaligned, an ALIGN on one lane is held for the other lane's ALIGN as described in
*Vestry-TIE specification*, section "Deskew", which also gives the known weakness of a corrupted
ALIGN that arrives then.

Record
~~~~~~

A record is the lane 0 word (bits 63:32) followed by the lane 1 word (bits 31:0) of one slot.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:57]
     - Reserved, sent 0, ignored
   * - [56]
     - Polarity, 1 for a rising edge
   * - [55:12]
     - Sample count (44 bits)
   * - [11:0]
     - Interpolated fraction

The time of the edge is bits [55:0], in TU.

Partition record bus
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits of ``rec_data``
     - Field
   * - [63]
     - 1 for a marker, 0 for an edge
   * - [62:57]
     - 0
   * - [56]
     - Polarity (0 for a marker)
   * - [55:0]
     - Time plus ``cfg_offset``, modulo 2^56


Result stream
-------------

A result word is offered on ``res_data`` while ``res_valid`` is high and is taken in a cycle in
which ``res_ready`` is also high. ``res_valid`` stays high and ``res_data`` does not change until
the word is taken. Each word holds the results of one merge pair. The first result goes in
``[31:0]``, whichever slot of the pair it came from, and the second in ``[63:32]``. A word with
one result has ``[63:32]`` = 0, and a pair with no result gives no word.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits of a result
     - Field
   * - [31]
     - 1 (a null half is all 0)
   * - [30]
     - Kind, 0 for the skew of a DQ edge, 1 for the TIE of a strobe edge
   * - [29:28]
     - Channel
   * - [27]
     - Inside a burst
   * - [26]
     - Read burst (0 outside a burst)
   * - [25]
     - Violation
   * - [24:0]
     - Value in TU, signed, saturated to ±(2^24 - 1). 0 for a strobe edge outside a burst and
       for data strobe edge 0.

With ``CTRL.result_mode`` = 0 every edge that leaves the merge gives a result, and with
``CTRL.result_mode`` = 1 only violating edges do. The port never stalls the merge. A word that
arrives when the result FIFO holds 16 words at the start of the cycle is dropped whole and
counted in ``RESULT_DROP``.


Burst summary
-------------

A 128-bit summary is written at every burst close. A burst closes at the first strobe edge that
leaves the merge after its last data strobe edge, or earlier at a gap, and DQ edges that leave
before that strobe edge are counted in it (see *Vestry-TIE specification*, section "Bursts"). A
swap between the last data strobe edge and the closing strobe edge therefore hands over the table
without that burst, whose summary goes to the new filling table. A burst that sees no further
strobe edge is never written.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Table word
     - Field
   * - [55:0]
     - 0, 1
     - *t_ref*, the time of data strobe edge 0
   * - [63:56]
     - 1
     - Data strobe edges in the burst, edge 0 included, saturating at 255
   * - [64]
     - 2
     - Read burst
   * - [65]
     - 2
     - Any violation in the burst
   * - [71:66]
     - 2
     - 0
   * - [79:72]
     - 2
     - DQ edges measured in the burst, saturating at 255
   * - [103:80]
     - 2, 3
     - Largest absolute skew in TU, saturating at 2^24 - 1
   * - [127:104]
     - 3
     - Largest absolute TIE in TU, saturating at 2^24 - 1

Table word *w* holds summary bits [32\ *w* + 31 : 32\ *w*].


Register map
------------

Registers are 32 bits wide at byte addresses. Bits not listed read 0 and ignore writes. The
``core_clk`` column marks registers that live in the core domain and are read through the
request path.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 12 10 40

   * - Offset
     - Name
     - Access
     - Reset
     - ``core_clk``
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5654_4945
     -
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     -
     - [3:0] channel enable, [5:4] strobe channel, [8] trigger on skew, [9] trigger on TIE,
       [12] result mode (1 for violations only)
   * - 0x008
     - COMMAND
     - WO
     - 0
     -
     - [0] swap tables, [1] clear counters. Reads 0.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - yes
     - [3:0] channel aligned (``stat_aligned`` as registered at the top), [8] index of the
       filling table, [24:16] fill count
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - yes
     - [0] trigger, [1] table full, [2] result dropped, [3] record dropped, [4] channel error
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     -
     - [4:0], one bit per IRQ_STATUS bit
   * - 0x018
     - WINDOW
     - RW
     - 0
     -
     - [31:0] ordering window in TU, added to the keys of DQ channels
   * - 0x01C
     - UI
     - RW
     - 0
     -
     - [31:0] unit interval in TU
   * - 0x020
     - SKEW_LIMIT
     - RW
     - 0
     -
     - [30:0] in TU
   * - 0x024
     - TIE_LIMIT
     - RW
     - 0
     -
     - [30:0] in TU
   * - 0x028
     - GAP
     - RW
     - 0
     -
     - [31:0] strobe gap that opens a preamble, in TU
   * - 0x02C
     - SPLIT
     - RW
     - 0
     -
     - [31:0] shortest read preamble, in TU
   * - 0x030
     - EDGES
     - RW
     - 16
     -
     - [7:0] data strobe edges per burst, 0 for 256
   * - 0x034
     - READ_COUNT
     - RO
     - 0
     - yes
     - [8:0] summaries in the table that software reads
   * - 0x040 + 0x10 *c*
     - OFFSET_LO *c*
     - RW
     - 0
     -
     - [31:0] offset bits 31:0
   * - 0x044 + 0x10 *c*
     - OFFSET_HI *c*
     - RW
     - 0
     -
     - [23:0] offset bits 55:32
   * - 0x048 + 0x10 *c*
     - GUARD *c*
     - RW
     - 0
     -
     - [19:0] guard in samples
   * - 0x04C + 0x10 *c*
     - MAX_STEP *c*
     - RW
     - 1024
     -
     - [23:0] largest plausible step in samples
   * - 0x100 + 0x10 *c*
     - CRC_ERR0 *c*
     - RO
     - 0
     - yes
     - [15:0] CRC mismatches on lane 0
   * - 0x104 + 0x10 *c*
     - CRC_ERR1 *c*
     - RO
     - 0
     - yes
     - [15:0] CRC mismatches on lane 1
   * - 0x108 + 0x10 *c*
     - TIME_ERR *c*
     - RO
     - 0
     - yes
     - [15:0] implausible times dropped
   * - 0x10C + 0x10 *c*
     - QUEUE_DROP *c*
     - RO
     - 0
     - yes
     - [15:0] records and markers dropped at a full queue
   * - 0x140 + 4 *c*
     - LATE_DROP *c*
     - RO
     - 0
     - yes
     - [15:0] records and markers dropped by the late check, behind the merge's last output or
       behind their own queue
   * - 0x150
     - RESULT_DROP
     - RO
     - 0
     - yes
     - [15:0] result words dropped at a full FIFO
   * - 0x154
     - SUMMARY_DROP
     - RO
     - 0
     - yes
     - [15:0] summaries dropped at a full table
   * - 0x158
     - VIOLATIONS
     - RO
     - 0
     - yes
     - [15:0] violating edges
   * - 0x15C
     - TRIGGERS
     - RO
     - 0
     - yes
     - [15:0] trigger pulses
   * - 0x1000 + 16 *e* + 4 *w*
     - table window
     - RO
     - none
     - yes
     - Word *w* (0 to 3) of entry *e* (0 to 255) of the table that software reads

Channel *c* runs from 0 to 3. ``CTRL[c]`` drives ``cfg_enable`` of ``u_channel<c>``. The table
window returns the SRAM contents and ignores ``READ_COUNT``. Entries at or above it hold stale
contents, older summaries or undefined data after power-up.

Counters
~~~~~~~~

Every counter is 16 bits wide and saturates at 0xFFFF. ``VIOLATIONS`` counts violating edges,
whatever the trigger enables and the result mode, so two violations in one merge pair add 2.
``TRIGGERS`` counts ``trigger`` pulses. ``COMMAND.clear`` resets every counter in the core cycle
in which it acts, and the events of that cycle are counted after the clear, so a counter with
an event in that cycle reads 1 (or 2). The core cycles in which a clear and a read act are given
in "AXI4-Lite behaviour".

Interrupt
~~~~~~~~~

``IRQ_STATUS`` bits are set by hardware in ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set by
   * - 0
     - trigger
     - A ``trigger`` pulse
   * - 1
     - table full
     - The 256th entry written into the filling table (once per fill, not on later drops)
   * - 2
     - result dropped
     - A result word dropped at a full FIFO
   * - 3
     - record dropped
     - A record or marker dropped at a full queue or by the late check, on any channel
   * - 4
     - channel error
     - A CRC mismatch or a dropped implausible time, on any channel

Writing 1 to a bit clears it. ``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered on
``cfg_clk``. Its timing is given in "Latencies".


AXI4-Lite behaviour
-------------------

The slave runs on ``cfg_clk`` with 32-bit data and 16-bit byte addresses. Address bits [1:0] are
ignored. There is no ``prot`` signal. The slave serves one transaction at a time:

* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are all high while the slave is idle and
  out of reset, from the ``cfg_clk`` edge at which the last response handshake completes. AW
  and W are accepted independently, in either order. Once one of them has been taken, only the
  other is offered, and nothing else is accepted until the write response has been taken.
  Nothing is accepted while a read is open.
* A write acts at the ``cfg_clk`` edge after both its address and its data are held, and
  ``axi_bvalid`` rises at that edge. A read is answered with ``axi_rvalid`` after the latency
  given in "Latencies".
* Byte strobes apply to every RW register. A byte whose ``axi_wstrb`` bit is 0 is left
  unchanged. The ``COMMAND`` bits and the ``IRQ_STATUS`` clear bits act only when
  ``axi_wstrb[0]`` is set.
* A mapped address answers OKAY (``2'b00``). A write to a mapped read-only register is ignored.
* An unmapped address answers SLVERR (``2'b10``). Read data are 0 and a write is ignored.

A command or an ``IRQ_STATUS`` clear acts in the core cycle that starts one ``cfg_clk`` cycle
after the edge at which its write acted, and ``COMMAND.swap`` lasts one core cycle. A read of a
``core_clk`` register acts in the core cycle that starts one ``cfg_clk`` cycle after its AR
handshake, or after the B handshake of the write that it waited for, and returns the value
before the events of that cycle. A read issued after the write response has been received sees
the effect of the write.


Latencies
---------

The merge output register holds a pair in cycle 0, and cycles are core cycles. AXI4-Lite
latencies are counted in ``cfg_clk`` edges after the AR handshake, or after the B handshake of
a write that the read waited for.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From and to
     - Latency
   * - Record on the partition's ``rec_*`` pins to the merge output register, queue empty
     - 5 cycles, at least 2 more through the SRAM
   * - Merge output register to ``trigger`` high
     - exactly 6 cycles (``trigger`` high in cycle 6)
   * - Merge output register to the pair's word on ``res_valid`` and ``res_data``, with an empty
       FIFO and ``res_ready`` high
     - cycle 8
   * - ``IRQ_STATUS`` bit set to ``irq`` high (bit enabled)
     - 1 or 2 cycles
   * - Clearing write acts to ``irq`` low
     - 2 ``cfg_clk`` edges
   * - Read of ``STATUS``, ``IRQ_STATUS``, ``READ_COUNT`` or a counter to ``axi_rvalid``
     - 2 ``cfg_clk`` edges
   * - Read of the table window to ``axi_rvalid``
     - 3 ``cfg_clk`` edges
   * - Read of any other address, mapped or not, to ``axi_rvalid``
     - 1 ``cfg_clk`` edge


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - An AXI read address accepted in the same cycle as the address or the data of a write
     - The write is served first. The read starts after the write's B handshake.
   * - A software clear of an ``IRQ_STATUS`` bit and a hardware set of the same bit in one cycle
     - The hardware set wins and the bit stays 1.
   * - ``COMMAND.clear`` and a counted event in one cycle
     - The counter reads the events of that cycle (1, or 2 for ``VIOLATIONS``).
   * - A counter read and a counted event in one cycle
     - The read returns the count before the event.
   * - ``COMMAND.swap`` and a summary completed in the same cycle
     - The summary goes to the old filling table, which becomes the table that software reads,
       and ``READ_COUNT`` includes it. If that table already held 256 entries the summary is
       dropped and counted.
   * - The closing strobe edge of a burst and a DQ edge in one merge pair
     - Merge order decides. A DQ edge in slot 0, ahead of the strobe edge, is inside the burst
       and counted in its summary. A DQ edge in slot 1 is outside the burst.
   * - A record reaching its queue in the cycle in which the merge pops that queue's last record
     - The queue still counts as holding a record, so the arriving record is dropped as late if
       its key is earlier than the popped record's key.
   * - ``COMMAND.swap`` and a software read of the table window
     - Each word comes from the table that software reads when the read acts.
       A sequence of reads that straddles a swap mixes the two tables, so swap first and then
       read ``READ_COUNT`` entries.
   * - Configuration changes while running
     - ``OFFSET``, ``GUARD`` and ``MAX_STEP`` of channel *c* may change only while ``CTRL[c]`` is 0.
       ``UI``, ``GAP``, ``SPLIT`` and ``EDGES`` may change only while ``CTRL[3:0]`` is 0, and
       ``WINDOW`` and the strobe channel only while ``CTRL[3:0]`` is 0 and the queues have
       drained. The block accepts such a write at any time but does not define the results
       until the affected channels have been disabled and enabled again. Channel
       enables, trigger enables, result mode and ``IRQ_ENABLE`` may change at any time. A write
       of the trigger enables or the result mode applies to every pair whose cycle 0 is at or
       after the ``cfg_clk`` edge at which the write acts, and a pair whose cycle 0 is up to 5
       cycles earlier may see either setting. When you change channel enables while others
       run, write the strobe channel field unchanged.


Resets at the ports
-------------------

The AXI4-Lite ready outputs are low while the block is in reset and rise one ``cfg_clk`` edge
after the top's ``cfg_rst_n``, so the first handshake can happen at the 13th or 14th
``core_clk`` rising edge after ``rst_n`` rises. ``res_valid``, ``trigger`` and ``irq`` are low
during reset, every register takes its reset value, and the channels stay unaligned until
software enables them. A lane reset discards the words of its lane and takes its channel
unaligned. The channel's
``STATUS`` bit falls after the channel's last record has left. The minimum lengths and their
reasons are given in *Vestry-TIE specification*, section "Resets".

``cfg_clk_out`` keeps running through a block reset. The divider clear can stretch one of its
cycles, as described in *Vestry-TIE specification*, section "Resets". That cycle always lies
inside the reset, while the AXI4-Lite outputs are low, and outside it ``cfg_clk_out`` is exactly
``core_clk`` divided by two.

A transfer accepted before the ``cfg_clk`` domain enters reset gets at most one response. The
reset acts at the second or third ``cfg_clk_out`` rising edge after ``rst_n`` falls, which is
the fourth or fifth ``core_clk`` edge after the fall:

* A response whose handshake completes at or before that edge is given exactly once.
* Any other transfer is removed by the reset and gets no response.
* A transfer accepted between the fall of the top's ``core_rst_n`` and that edge is always
  removed.

Your master must therefore drop every transfer whose response handshake has not completed by
that edge.
