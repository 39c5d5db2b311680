Vestry-TIE specification
========================

Vestry-TIE is the memory-bus timing-analysis engine of a four-channel oscilloscope ASIC.
Each of its four input channels receives time-stamped edge records from a front end over two
PHY lanes. The block aligns and checks the lanes, merges the records of all channels in time
order, recognizes DDR read and write bursts by the strobe preamble, and measures the
DQ-to-DQS skew and the burst-relative time interval error (TIE) of every edge. An edge that
breaks a programmed limit raises a trigger six core cycles after it leaves the merge. Results
leave on a 64-bit valid/ready stream, and a summary of every burst is stored in one of two
tables that you read over AXI4-Lite.

The block is an ASAP7 hard macro clocked at 1.125 GHz. The ports, formats and registers are
given in *Vestry-TIE interface*, and the hand-off views in *Vestry-TIE integration notes*.


Levels
------

The design is built in two levels. The channel partition is hardened once and placed four
times in the top.

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - Level
     - Instances
     - Own cells (first synthesis)
     - Contents
   * - ``vtie_channel``
     - ``u_channel0`` to ``u_channel3``
     - 14,521
     - Lane receivers, elastic buffers, deskew, CRC check, record decode
   * - ``vtie_top``
     - one
     - 38,825, plus six SRAMs
     - Clocks and resets, edge queues, merge, burst classifier, measurement, burst tables,
       result port, registers

The plan estimated 22,000 cells for the partition and 18,000 for the top. The first synthesis
gave the counts above, the partition at its default ``LANE_FIFO_DEPTH`` of 48. In the top the
merge comparators, the head buffers of the four queues and the 16 x 64 result FIFO take most of
the cells. The planned sizes are therefore about 14,500 cells for the partition and 39,000 for
the top. Nothing was padded or cut to reach the estimates.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 26 18 16 16

   * - Clock (SDC name)
     - Source
     - Period
     - Setup / hold uncertainty
     - Insertion cap
   * - ``core_clk``
     - port ``core_clk`` at both levels
     - 888.9 ps (1.125 GHz)
     - 27 / 10 ps
     - 590 ps
   * - ``cfg_clk``
     - divide-by-two flop in ``vtie_clock_reset``
     - 1777.8 ps
     - 55 / 10 ps
     - 710 ps
   * - ``cfg_clk_out``
     - ``cfg_clk`` driven out to the AXI4-Lite master
     - 1777.8 ps
     - 55 / 10 ps
     - within 30 ps of the mean ``cfg_clk`` arrival at the AXI registers
   * - ``ch<c>_lane<l>_clk`` (top), ``lane<l>_clk`` (partition)
     - port of the same name, recovered by the PHY
     - 1999.4 ps (500 MHz +300 ppm)
     - 60 / 10 ps
     - 590 ps
   * - ``scan_clk``
     - port ``scan_clk`` at the top, port ``core_clk`` in the partition
     - 10 ns, shift mode only
     - 100 / 10 ps
     - none

Timing is signed off at SS 0.63 V 100 °C with 5% OCV, and hold also at FF. Insertion delay is
counted from the block's clock port to every flop clock pin, through the partition pins. Skew
is at most 100 ps within each domain, across both levels. The partition's clock trees are built
in its own flow before its abstract and timing views are written, so the Liberty models that
the top reads include the partition's insertion delays.

The block has two modes. In ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) it runs on its
functional clocks. In ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1) the shift clock takes the
place of every functional clock. It enters at the top's ``core_clk`` mux, which selects
``scan_clk`` in place of ``core_clk``, and reaches every register through the same trees as the
core clock:

* The partitions take the mux output on their ``core_clk`` pins, so their core registers shift
  through the same top and partition trees as in ``func``. In ``shift`` the clock at a
  partition's ``core_clk`` pin is ``scan_clk``, and the shift constraints of both levels name it
  so. The partition has no ``scan_clk`` port and no mux of its own on ``core_clk``.
* Each lane clock has a mux in the partition whose test input is taken from the partition's
  ``core_clk`` net. The partition's clock-tree stage taps that net beside the pin and balances
  the tap against the core tree, so that the lane registers shift at the mean arrival of the core
  registers. In ``func`` the lane trees start at the lane pins and take no part of the core tree.
* The ``cfg_clk`` mux at the top takes the ``core_clk`` mux output as its test input, through a
  tap and delay that the top's clock-tree stage sets so that the ``cfg_clk`` registers shift at
  the mean arrival of the ``core_clk`` registers.

Every flop is a scan flop. Each partition has 4 chains and the top 8, ordered by clock domain,
with lock-up latches where domains meet. Clock gates are ICG cells whose test enable is
``scan_en``.

The clock muxes are plain AO22 cells, not glitch-free muxes. ``scan_mode`` must therefore change
only while ``scan_clk``, ``core_clk`` and every lane clock are held low, which the chip's clock
controller ensures, and it stays constant through a test. The block is signed off in ``func`` and
``shift`` only. Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is not timed by these
constraints, and a tester that captures that way must give the chip's own capture constraints.
In ``shift``, ``cfg_clk_out`` carries ``scan_clk``, so an AXI4-Lite master clocked from it must be
held in reset or must ignore the interface while the block shifts.

The ``cfg_clk`` divider flop sits at the root of the ``core_clk`` tree, ahead of every other
register, because every picosecond before it counts into the ``cfg_clk`` insertion. It generates a
clock and is not counted in the skew of ``core_clk`` or ``scan_clk``. In ``shift`` it is the one
chain element that leads its neighbours by the whole tree, and its next hop carries hold buffers.

Clock relations
~~~~~~~~~~~~~~~

``core_clk`` and ``cfg_clk`` are related. Every rising edge of ``cfg_clk`` coincides with a
rising edge of ``core_clk``, and paths between them are timed as ordinary synchronous paths.
Each lane clock is asynchronous to ``core_clk`` and to every other lane clock. The two lanes of
one channel are recovered from one transmitter clock, so they share the mean frequency and
differ in phase. Different channels may differ by up to 600 ppm. Lane data reach the core
only through the elastic buffers, whose Gray pointer buses are held to 600 ps of delay and
120 ps of bit-to-bit skew.

Clock trees
~~~~~~~~~~~

Each partition builds its own trees for ``core_clk`` from its pin and for both lane clocks behind
their muxes, and records the mean arrival at its registers with its timing views. Its lane muxes'
test inputs are then tapped off the ``core_clk`` net beside the pin. A lane tree, with about
1,600 registers behind it at ``LANE_FIFO_DEPTH`` = 48, is longer than the core tree (about 205 ps
against 150 ps at the slow corner on the first clock-tree run of the revised partition), so the
core tree is delayed at its root until the core registers' mean meets the later lane's mean in
``shift``, and a lane that still leads gets delay buffers at its mux. The top balances the
partition pin against the later core mean. At the top the trees are arranged so that both
levels meet at one mean arrival:

* The two clock muxes, the divider flop and its output inverter are fixed in the top row under the
  ``core_clk`` pin, so that both trees start at the clock entry.
* The ``core_clk`` tree is built over the top's registers. The divider is then moved to the tree's
  root, because every picosecond ahead of it counts into the ``cfg_clk`` insertion cap.
* A clock gate whose registers lead the ungated registers of its clock is delayed at its clock
  pin. The tree builder puts a gate well above the leaf level, about 180 ps ahead of its
  registers, so the merge's head keys, which load on nearly every cycle and whose enable is the
  merge's critical path, are left ungated.
* The phase register takes its next state from the divider's, which the root clocks ahead of
  every other register, so its input carries hold buffers.
* The SRAM clock pins are hung on the leaf of the ungated ``core_clk`` tree nearest each SRAM,
  and not on a separate macro tree, so that an SRAM is clocked with the registers around it.
* The partitions' ``core_clk`` pins are fed from the ``core_clk`` mux output, each through a
  chain of strong repeaters that starts beside the mux. The top's own tree is delayed at the
  root, and a partition's chain lengthened, until the top's and the partitions' mean arrivals
  meet. Because the chains hang on the mux output, they carry ``scan_clk`` in ``shift`` with the
  same balance. Lane clock pins are fed straight from their ports, which lie on the south edge below the partition
  that uses them.
* The ``cfg_clk`` mux's test input is tapped off the root beside the mux and delayed at the mux
  until it arrives later than the divider's output by the difference between the mean ``core_clk``
  and mean ``cfg_clk`` arrivals at the top's registers. In ``shift`` the ``cfg_clk`` registers
  then take the shift clock at the core registers' mean, where matching the divider's own delay
  would leave them at the ``cfg_clk`` mean, about 27 ps early (flat timing on top-route-5).
* ``cfg_clk_out`` is driven through a buffer chain from the ``cfg_clk`` root, sized until the port
  leaves within 8 ps of the mean ``cfg_clk`` arrival at the registers at the slow corner.

Shift mode timing
~~~~~~~~~~~~~~~~~

In ``shift`` every register takes ``scan_clk`` through the trees described above, so the flat
``scan_clk`` skew over every flop of both levels must stay within 100 ps, like any other
domain. Chain hops between neighbouring flops then need few hold buffers. Balancing the clock
does not fix hold at the ports. The scan inputs and the AXI4-Lite and scan outputs are timed
against the mean ``scan_clk`` arrival with 2 ns of budget and no minimum delay outside, so a
scan input into a chain head, a chain tail into a scan output, and a short path to an AXI4-Lite
output need hold delay on the port side. Each level repairs them in its own shift-mode hold
repair before routing. The top reads the partitions' timing views merged over both modes, so it
sees the hold that each partition's ``scan_in`` pin needs. The repair counts of each level are
given in its run record.

Commands between ``cfg_clk`` and ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pulse of one core cycle can fall between two ``cfg_clk`` edges, and a ``cfg_clk`` strobe lasts
two core cycles. The block therefore follows three rules:

* Event counters and the interrupt status live in the ``core_clk`` domain next to their
  sources. Software reads them through the same request path as the burst tables.
* A command from the ``cfg_clk`` domain (a COMMAND write, an IRQ_STATUS clear, a read request)
  is taken in ``core_clk`` only in the cycle in which ``cfg_phase`` is high, the core cycle whose
  closing edge is a ``cfg_clk`` rising edge, and acts in the core cycle after it, so each command
  acts once.
* Configuration registers are ``cfg_clk`` flops that drive the core logic without a
  synchronizer. The partitions and the queues register some of them once more in ``core_clk``.
  The rules for changing them while the block runs are given in *Vestry-TIE interface*,
  section "Requests that meet".


Resets
------

Every flop has a synchronous reset or none, because the kit's scan flops have no asynchronous
reset. An asynchronous reset input is synchronized (``vtie_reset_sync``, two stages) into each
domain that it clears. Inside the top, ``rst_n`` becomes ``core_rst_n`` in ``core_clk``, which
is low for as many core cycles as ``rst_n``. ``cfg_rst_n`` is a ``core_clk`` register that
changes only between ``cfg_clk`` edges and rises 8 or 9 core cycles after ``core_rst_n``. The
divider keeps running through reset, so ``cfg_clk`` has edges while its domain is in reset. It is
cleared once, in the fourth core cycle of a reset that follows a rising edge of ``rst_n``, after
the ``cfg_clk`` domain has taken its reset. A reset that is low from power-up may give no clear,
and ``cfg_clk`` then keeps the phase that power-up left. In half of all resets the clear stretches one ``cfg_clk`` cycle to three core cycles, and
``cfg_phase`` stays high for two of them. A clear in the first cycle of reset could stretch a
cycle that still carried an AXI4-Lite response, and a master clocked from ``cfg_clk_out`` would
then take that response twice. What the ports see is given in *Vestry-TIE interface*, section
"Resets at the ports". Each partition registers its ``rst_n`` once at the boundary before use.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Reset
     - Clears
     - Effect alone
     - Minimum low time and reason
   * - ``rst_n``
     - ``core_clk`` and ``cfg_clk`` domains, both sides of every elastic buffer, counters,
       interrupt status, configuration registers and table counts. SRAM contents are kept.
     - The whole block restarts with every channel disabled. The AXI4-Lite ports accept
       nothing until ``cfg_rst_n`` rises. ``res_valid``, ``trigger`` and ``irq`` are low.
     - 16 core cycles (14.2 ns), with ``core_clk`` and every lane clock running. Each lane write
       side sees the partition's registered reset through a lane-clock synchronizer up to
       three lane cycles (6.75 core cycles) after it falls, and its cleared write pointer must
       then pass two core-clock stages before the read side leaves reset. That needs about
       nine core cycles, and 16 leave seven to spare.
   * - ``ch<c>_lane<l>_rst_n``
     - That lane's port register and write side, and the read side of its buffer
     - Channel *c* loses alignment and stays unaligned while the reset is low. Its other lane
       is read and discarded. Records already in the decode are delivered, and the other
       channels are not affected. After release the channel realigns on the first ALIGN pair
       whose partner word was not already discarded, otherwise one ALIGN period later, and
       never later than that. It then takes a new time base.
     - 8 lane cycles (16 ns), with the lane clock running. The write side is cleared up to
       three lane cycles after the fall, and the read side leaves reset two to three core
       cycles after the rise. The cleared write pointer must cross to the read side before
       then, which needs at least three lane cycles, and 8 give more than twice that.

A lane whose clock is stopped during the block reset keeps its write side out of reset, so
the lane clocks must run. The ``cfg_clk`` and ``core_clk`` domains cannot be reset alone. A lane
reset is the reset of one lane domain alone. No port accepts a transfer while the logic
behind it is in reset. The AXI4-Lite ready outputs are low while ``cfg_rst_n`` is low,
``res_valid`` is low while ``core_rst_n`` is low, and lane words that arrive while a write side
is in reset are discarded. A transfer offered in the first cycle after a reset ends is served
normally.


Lane protocol
-------------

Each lane delivers one 32-bit word and a control flag (``ctrl``) per lane clock cycle, called
a slot. Every slot carries a word on each lane. A word is either a data word (``ctrl`` = 0) or
a control word (``ctrl`` = 1) whose code is in bits 31:24. The codes are ALIGN (0xBC) and
IDLE (0x1C). Any other code is a protocol error and takes the channel unaligned.

A record is one data word on each lane in the same slot. Lane 0 carries bits 63:32 and
lane 1 bits 31:0. Its fields are a 44-bit sample count and a 12-bit interpolated fraction,
which together form a 56-bit time in time units (TU) of 1/4096 sample, and the polarity. The
7 remaining bits are reserved, sent as zero and ignored.

An IDLE pair is sent in a slot with no edge. It carries a 44-bit sample count, split between
the two lanes, that no later record of the channel will precede. The front end sends its
count less its largest edge-detection lag. The decode turns the pair into a time marker.

Both lanes send ALIGN in the same slot, at least 24 and at most 128 slots apart. Each lane's
ALIGN word carries the CRC-8 of that lane's data words since its previous ALIGN (polynomial
0x07, initial value 0, no reflection, no final XOR, each word fed from bit 31 down). Control
words are not included. The lower spacing keeps a held ALIGN from being paired with one of
another slot (see "Channel partition"), and the upper one bounds the block that a CRC
covers. One lane may lead the other by at most 8 words.

Note that a record leaves the partition before the CRC of its block is known. A CRC mismatch
is counted for its lane and raised as a status pulse, but the records of that block have
already been delivered. The time checks of the decode catch a corrupted time without waiting
for the CRC. The bit layout of every word is given in *Vestry-TIE interface*, section "Lane
protocol".


Channel partition
-----------------

Data flows from the lane pins on the south edge of the partition to the record bus on its
north edge.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Unit
     - Clock
     - Job
   * - ``vtie_lane_rx`` (x2)
     - lane clock
     - Registers the lane word and control flag at the port and writes every word into the
       buffer
   * - ``vtie_elastic_buffer`` (x2)
     - lane write, core read
     - Asynchronous FIFO of ``LANE_FIFO_DEPTH`` entries of 33 bits with Gray pointers and a
       registered head word
   * - ``vtie_deskew``
     - core
     - Aligns the two lanes on ALIGN words, pairs words into records and markers, and
       discards a mismatched pair when it loses alignment
   * - ``vtie_crc_check``
     - core
     - CRC-8 of each lane's data words, compared at the next ALIGN
   * - ``vtie_record_decode``
     - core
     - Splits the fields, checks every time, adds the probe-delay offset, drives ``rec_*``

The block reset ``rst_n`` and the configuration inputs ``cfg_enable``, ``cfg_offset``,
``cfg_guard`` and ``cfg_max_step`` are registered at the partition boundary before use, so a
change normally reaches the logic one core cycle later. The registers of ``cfg_enable``,
``cfg_offset``, ``cfg_guard`` and ``cfg_max_step`` load only in cycles in which ``cfg_enable`` is 1
at the pin and the decode holds no record of an earlier enabled period (see "Record decode"). The
configuration registers have no reset, so they are unknown until the channel is first enabled.

Lane receiver
~~~~~~~~~~~~~

``vtie_lane_rx`` registers ``data`` and ``ctrl`` in one flop stage at the port and writes every
word into its elastic buffer. There is no backpressure. A word that finds the buffer full is
lost, which breaks the lane's CRC and the next ALIGN pairing.

Elastic buffer
~~~~~~~~~~~~~~

Each buffer holds ``LANE_FIFO_DEPTH`` entries of ``{ctrl, data}``, and every even depth from 16
to 48 must work. The default of 48 was chosen after the first synthesis (see "Levels"), in which
the partition came to about 10,900 generic cells at depth 32 and 6,700 at depth 16. The pointers
count through 2 x ``LANE_FIFO_DEPTH`` Gray codes, the middle ones of the 7-bit reflected Gray
sequence (indices 64 - depth to 63 + depth). Because the sequence is reflected, the codes at the
two ends of that range differ in bit 6 only, so the pointer stays a Gray code when it wraps at
any even depth. Each pointer bit crosses through ``vtie_sync`` (two stages). The storage is
written in the lane domain and read through a mux in the core domain into a registered head
word, qualified by the synchronized write pointer. A word reaches the head at least two core
cycles after it is written, and the path from the storage to the head is held to 600 ps like the
pointer buses. The head register is loaded whenever it is empty or popped, and the entry that it
came from is freed at once, so a buffer holds ``LANE_FIFO_DEPTH`` + 1 words.

The write side is reset by the lane reset or the block reset, both synchronized to the lane
clock. The read side is reset by the block reset or by the lane reset synchronized to
``core_clk``.

Deskew
~~~~~~

``vtie_deskew`` has three states:

HUNT
   Every head word of both lanes that is not ALIGN is popped and discarded. When a lane's head
   word is ALIGN, that lane stops (HOLD) and a counter starts at zero. In the same cycle the
   other lane's head word is still popped and discarded, and it is not counted. If both heads
   are ALIGN at once, the pair is accepted at once.
HOLD
   The other lane keeps being popped, and every word popped there increments the counter. If
   its head becomes ALIGN while the counter is at most 12, the pair is accepted and both ALIGN
   words are popped together. HOLD thus allows 12 counted pops, 13 words of the other lane
   with the one popped on entry. When the counter is at 12 and the other head is not ALIGN,
   only the held ALIGN is popped and dropped, and the deskew returns to HUNT. The held lane
   is then marked behind (see below).
ALIGNED
   One word is popped from each lane together, only when both buffers hold a word. Two data
   words form a record, two IDLE words a marker, and two ALIGN words end a CRC block. Any other
   pair (ALIGN or IDLE on one lane only, data with control, an unknown code) is popped and
   discarded as well, and the channel goes back to HUNT, which starts on the following words.

On acceptance both CRC accumulators restart, and the first ALIGN pair is not checked. While
``cfg_enable`` is 0 or either lane is in reset, the deskew is held in HUNT and discards one head
word of each lane in every cycle, ALIGN words included. A lane whose buffer stays empty for 16
consecutive core cycles (a stopped lane clock) does the same in any state, and the deskew
stays in HUNT, discarding both lanes, until that lane delivers a word again. The first two words
that the lane delivers after the stop were captured before it (the word in its port register and
the word held on its pins), so they are discarded as well, together with the other lane's head
words of the same cycles. HUNT resumes on the lane's third word, and the channel aligns on the
first ALIGN pair that reaches the heads after that word, otherwise one ALIGN period later. A stall
while the lane still discards starts the two words again.

After a block or lane reset the deskew stays in HUNT, as while the lane is in reset, until each
lane has delivered its first word, and the count of empty cycles starts at the release. A first
word that arrives within 16 core cycles of the release is kept, and the lane then runs as after any
other word. A lane clock that stops within the first few edges after the release can leave a word
in the port register and a word on the pins that the lane has not yet written. A lane that stays
empty for 16 core cycles after the release therefore counts as stopped, and its first two words are
discarded as after any other stop.

Because the rule holds for a block reset too, an ALIGN that reaches one lane's head after a block
reset while ``cfg_enable`` is 1 and before the other lane has delivered its first word is discarded,
and the channel aligns one ALIGN period later. By the synchronizer depths, a running lane's first
word reaches its head at most 15 core cycles after a block reset's release, so the limit of 16 leaves
less than one core cycle. A lane whose first word is later only by a synchronizer's extra cycle is
treated as stopped, loses its first two words, and the channel aligns at the next ALIGN pair that
follows. This margin was derived and not simulated.

After ``cfg_enable`` rises, the channel aligns on the first ALIGN pair neither of whose words was
discarded, otherwise one ALIGN period later. When ``cfg_enable`` rises while records of the last
enabled period are still in the decode (see "Record decode"), the deskew stays in HUNT, as while
``cfg_enable`` is 0, until they have left, at most 8 core cycles after the fall, and the ALIGN pair
counts from then.

A hold that gives up leaves the held lane about 12 words behind the other. Without a
correction the next hold of the other lane would count that backlog against its window of 12,
drop the correct pair and start the same loss again, one ALIGN period after another. The held
lane is therefore marked behind when its ALIGN is dropped. Until its buffer next runs empty,
its pops are not counted in a hold of the other lane. Accepting a pair clears the mark.

With 8 words of skew a correct pair is accepted after at most 8 words, and the window of 12
leaves 4 for the pointer crossings. ALIGN words of different slots are at least 24 - 8 = 16
words apart, more than the 13 words that HOLD can discard, so they are never paired.

In ALIGNED the two lanes run in lockstep, so the ALIGN words of one slot always reach the two
heads together, and an ALIGN on one lane only is never held. It is either a word corrupted into
ALIGN or a sign that one lane has lost words. A held false ALIGN up to 13 slots before a real
ALIGN would be paired with the other lane's real ALIGN, and records spliced from two slots would
reach the decode. Because the pair is discarded instead, the channel hunts from the next slot
and accepts the real ALIGN pair that follows. The slots from the false ALIGN up to the real one
are lost, ``stat_aligned`` is low for that time, and nothing is spliced. The other mismatched
pairs hold no ALIGN word, and HUNT would pop both of their words anyway, so popping them in
ALIGNED discards the same words one core cycle earlier. A discarded pair marks neither lane
behind, because both lanes lose one word. An ALIGN is thus held only when it reaches its head
in HUNT, and the hold window, the behind mark and the ALIGN spacing above apply there
unchanged.

Note that the CRC block in which the false ALIGN arrives is never checked. The CRC check
compares only at an ALIGN pair in ALIGNED, and the pair that ends the block is accepted in HUNT
and not checked. While the deskew hunts, the CRC check keeps both accumulators unchanged and
raises no ``stat_crc_error``, and the acceptance restarts them. The records of that block that
left before the false ALIGN are delivered unchecked, and the corrupted word never becomes a
record.

A lane clock that stops for less than about 16 core cycles plus the leading lane's backlog is
not detected. This is a known weakness. The lane loses the words of that time, and the lockstep
pairs words of different slots, so a few wrong records leave. The lane that lost words delivers
its next ALIGN one or more slots early, and that lone ALIGN is discarded with the other lane's
word like a false one. The other lane's ALIGN of the same slot is then held in HUNT without a
partner, so the hold gives up and marks that lane behind, and the channel realigns at the
following ALIGN pair. That is one ALIGN period later than if the lone ALIGN were held. A word
lost to a full buffer has the same effect. No CRC is compared for the blocks involved.

A data word corrupted into ALIGN while the channel is already in HUNT is still held like a real
one, and this is a second known weakness. The channel is in HUNT from a reset, ``cfg_enable``
low, a lane reset, a stopped lane or a mismatched pair until the next ALIGN pair, and the false
ALIGN must arrive in that time. If the other lane's real ALIGN is popped within the hold window,
the two are paired. When the held lane lags the other by *k* words, that ALIGN can be up to
about 13 + *k* slots after the false one (21 at 8 words of skew), and when the held lane leads
by *k* words, up to 13 - *k*. While the other lane is marked behind, the window is longer. With
the real ALIGN *d* slots after the false one, up to *d* - 1 of the pairs that follow reach the
decode spliced from two slots, until a pair of mismatched kinds or the held lane's real ALIGN
takes the channel back to HUNT. A spliced record carries the upper time bits of the lane 0 slot
and the lower 32 bits of the lane 1 slot, which lie close to the lane 1 slot's time, so the time
checks pass most of them. No CRC is compared for the blocks involved, and the channel realigns
at the next ALIGN pair. A stall can extend this weakness. While a false ALIGN on one lane is held,
that lane's backlog grows. If the other lane then stalls and its own ALIGN is one of the two words
discarded after the restart, the held lane's real ALIGN of that slot can still be in its backlog
after the discard. It is then held and paired with the restarted lane's next ALIGN, 24 or more slots
later, and spliced records reach the decode until a mismatched pair.

CRC check
~~~~~~~~~

``vtie_crc_check`` keeps one CRC-8 accumulator per lane and takes one 32-bit word per cycle.
At each ALIGN pair in ALIGNED it compares each lane's accumulator with the CRC in the ALIGN
word, pulses ``stat_crc_error`` for a lane that differs, and restarts both accumulators. Outside
SUSPEND a mismatch is only counted and pulsed.

Record decode
~~~~~~~~~~~~~

``vtie_record_decode`` forms the time of each record and marker, applies the time checks
below, adds the channel's offset, and drives ``rec_valid`` and ``rec_data`` from registers at the
port. The 56-bit offset adder is split into two 28-bit halves over two stages. ``rec_valid``
rises 7 core cycles after the deskew pops the pair. The second record of a confirmation passes
through a one-entry spare register and takes 8, and so does every record that follows it in
consecutive cycles, until the pipeline has a free cycle. ``rec_valid`` rises 9 to 11 core cycles
plus one lane cycle after the later word of its slot is captured at the lane pins, and a
candidate leaves with its confirming record.

``stat_aligned`` is high while the deskew is in ALIGNED and the decode is not in SUSPEND. It is
delayed to match the record pipeline, so it falls after the last record of an aligned period
has left. When ``cfg_enable`` falls, the records already in the decode are still delivered, the
last within 8 core cycles of the fall at the pin, and ``stat_aligned`` falls after it. They carry
the offset, and were checked with the guard and ``MAX_STEP``, of the enabled period in which their
slots were received, whatever the configuration inputs and ``cfg_enable`` do after the fall. After
that, while ``cfg_enable`` is 0, the channel delivers nothing and ``stat_aligned`` is 0.

The configuration registers load from the inputs only while the channel is enabled and the decode
holds no record of an earlier enabled period. When ``cfg_enable`` rises again before the records
of the last period have left, the channel stays disabled until they have, at most 8 core cycles
after the fall, and loads the configuration then. Every record therefore carries the offset, and
was checked with the guard and ``MAX_STEP``, of the enabled period in which its slot was received.


Time rules
----------

Modular comparison
~~~~~~~~~~~~~~~~~~

Times are 56-bit values that wrap. Every comparison of two times, in the decode, the queues,
the merge and the measurement, uses the sign of their 56-bit modular difference. Time *a* is
earlier than *b* when bit 55 of (*a* - *b*) mod 2^56 is set. This is valid while the two times
lie within 2^55 TU of each other, which the limit on the spread of offsets keeps by a wide
margin (see "Queue time and the spread of channel offsets"). Nothing special happens when
the sample count wraps.

Markers
~~~~~~~

A marker has the time ``(count - GUARD) x 4096`` modulo 2^56, where ``GUARD`` is the channel's
guard in samples. It is a lower bound on every later record of its channel. The front end
has already lowered its count by its largest detection lag, and ``GUARD`` adds whatever margin
you need beyond that. Markers pass through the decode and the queues like edges, so that the
merge can move past a channel that has no edges. The merge pops them and never passes them
on.

Time checks
~~~~~~~~~~~

A record leaves before its CRC is known, so the decode checks every time, markers included,
against the channel's previous one. ``MAX_STEP`` is the channel's bound in samples. In the
rules below, *d* is the 56-bit modular difference between the new time and the reference,
and its sample part *d*\ [55:12] is compared with ``MAX_STEP``. In these rules a record is an
edge or a marker.

CONFIRM
   Entered on every new alignment and every resume, with no reference. The first record is
   held as a candidate and not delivered. A following marker earlier than the candidate is
   ignored. A following record R that is not earlier than the candidate and whose sample
   step is at most ``MAX_STEP`` confirms it. The candidate and then R are delivered one cycle
   apart without stalling the deskew, R becomes the reference, and the decode goes to
   DELIVER. Any other R drops the candidate, counts one time error, and becomes the new
   candidate.
DELIVER
   A marker earlier than the reference is ignored, without a count. An edge earlier than the
   reference, or any record whose step exceeds ``MAX_STEP``, is dropped, pulses
   ``stat_time_error`` and takes the decode to SUSPEND. Every other record is delivered and
   becomes the reference.
SUSPEND
   Records are dropped without a count until an ALIGN pair whose two CRCs both match. The
   decode then goes to CONFIRM. The ALIGN that closes the corrupted block usually fails, so
   the channel normally resumes one block later.

When the deskew leaves ALIGNED, the records already in the decode are still delivered, and the
decode waits in CONFIRM for the next alignment. A candidate held in CONFIRM when the channel
aligns again or loses alignment is dropped without a count. Markers earlier than the reference
are legal, because a marker is only a lower bound. ``MAX_STEP`` (reset value 1024) must cover
the largest legal step between consecutive records of a channel, which is two slots (an ALIGN
slot carries no record) plus the front end's largest lag.

Offsets
~~~~~~~

The channel's probe-delay offset ``OFFSET`` (56 bits, two's complement, in TU) is added to
every delivered time, edges and markers alike, after the checks. The spread of the enabled
channels' offsets is limited by the queue size, as derived below.


Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Job
   * - ``vtie_clock_reset``
     - ``cfg_clk`` divider, scan clock muxes, reset synchronizers, ``cfg_phase``, ``cfg_clk_out``
   * - ``vtie_edge_queue`` (x4)
     - Input register, late check, write buffer, one ``vtie_sram_2p_128x64`` (kit macro
       ``fakeregfile_128x64``), head buffer of keys, watermark
   * - ``vtie_merge``
     - Emits the two earliest records of the four queues each core cycle
   * - ``vtie_burst_classifier``
     - Detects the preamble on the strobe channel and marks read and write bursts
   * - ``vtie_measure``
     - Skew and TIE of every edge, limit checks, trigger, results and burst summaries
   * - ``vtie_burst_table``
     - Two ``vtie_sram_1p_256x128`` (kit macro ``fakeram_256x128``), one filling while software
       reads the other
   * - ``vtie_result_port``
     - Result FIFO of 16 words and skid buffer onto ``res_valid``, ``res_data`` and ``res_ready``
   * - ``vtie_regs``
     - AXI4-Lite slave on ``cfg_clk``, configuration registers, counters and interrupt status in
       ``core_clk``, ``irq``

Each partition receives the output of the top's ``core_clk`` mux on its ``core_clk`` pin, which
carries ``scan_clk`` in ``shift``, ``core_rst_n`` as its ``rst_n``, and its lane pins straight
from the top's pins.

Edge queue
~~~~~~~~~~

Each queue takes its channel's records into an input register, applies the late check, and
stores them in its SRAM through a write buffer. A head buffer of 4 entries holds the oldest
records as keys. The key is the record's time for the strobe channel, and the time plus
``WINDOW`` for every other channel. The window is added before a head register is loaded, so the
merge loop has no adder. While the SRAM is empty and the head has room, a record passes straight
from the write buffer to the head. Markers take the same path as edges and are subject to both
drops below.

A queue holds exactly 132 records, 128 in the SRAM and 4 in the head. Its occupancy counts
the write buffer, the SRAM, a pending SRAM read and the head. A record in the input register
is dropped and counted in ``QUEUE_DROP`` when the occupancy at the start of that cycle is 132.
A pop in the same cycle frees space from the next cycle on.

In the same cycle the late check drops a record and counts it in ``LATE_DROP`` when its key is
earlier than either of two keys:

* The merge's last emitted key, which is the key of the last record popped by the merge, edge or
  marker. It is invalid after reset and is cleared whenever no head is valid and no channel is in
  the rule.
* The key of the last record that entered the same queue, while the write buffer, the SRAM, a
  pending SRAM read or the head still holds a record at the start of that cycle. A pop in the
  same cycle does not count.

The second check keeps every queue in time order. A key equal to either passes. A record that is
late and also finds the queue full is counted only as late. Late drops happen only to records
that a rejoining channel delivers behind the merge or behind its own queued records.

Merge ordering rule
~~~~~~~~~~~~~~~~~~~

In this section ``stat_aligned`` means the channel's ``stat_aligned`` as registered at the top.
Each channel imposes a bound on the merge:

* If its head is valid, the bound is the head's key.
* Otherwise, if the channel is in the rule and its watermark is valid, the bound is the
  watermark, the key of the last record that left its head.
* Otherwise, if the channel is in the rule, it blocks the merge.
* A channel that is not in the rule imposes no bound.

A channel is in the rule while its path (input register, write buffer, SRAM, head refill)
holds a record or its ``stat_aligned`` is high. Its watermark becomes valid in the first cycle
in which ``stat_aligned`` is high, a record delivered since ``stat_aligned`` last rose has entered
the queue, and the path is empty. It then stays valid while later records pass through the
path, until ``stat_aligned`` falls. This is safe because the records of one aligned period never
step back in time, so no record still in the path is earlier than the watermark.

A head may leave when its key is not later than every other channel's bound. Between two
heads, equal keys go to the lower channel number. A key equal to a watermark passes it,
whatever the channel numbers. Up to two records leave per cycle. The second is chosen by the
same rule after the first has been taken away, and both may come from the same queue. The
select-and-pop loop closes on the head registers and never passes through an SRAM read.
Markers are popped and not passed on.

The window makes a DQ edge leave after the strobe edge that follows it within ``WINDOW``, so
the measurement sees the nearest strobe edge on either side as soon as the DQ edge arrives.
``WINDOW`` is normally half a unit interval. The merge output carries the time without the
window.

When a channel loses alignment, its ``stat_aligned`` falls after its last record of that period,
and its watermark becomes invalid. The records already queued or in flight keep their place
in the comparison, and a record still in the path blocks the merge until it reaches the head.
Once the path is empty the channel leaves the rule, so the other channels run on without it.
When the channel aligns again it rejoins without a valid watermark, and it blocks the merge
until its first record has entered its queue and its path is empty. Records that it delivers
behind the merge's last output are dropped by the late check.

A channel can also rejoin while its queue still holds records of its previous aligned period.
If its time has stepped back across the realignment, its new records are earlier than the
queued ones, and the late check drops them until their keys reach the key of the last queued
record or the queue and its path have drained. From then on only the merge's last output
applies. The records that leave are therefore in time order, and the cost is the new period's
first records, which are counted in ``LATE_DROP``.

Trigger stage budget
~~~~~~~~~~~~~~~~~~~~

The merge output register is cycle 0. It carries two slots, each with a valid bit, channel,
polarity and time, and passes edges only. A pair with one edge carries it in slot 0. The
stages are fixed:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Cycle
     - Stage
     - Work
   * - 0
     - merge output register
     - Pair of edges, slot 0 earlier
   * - 1
     - ``vtie_burst_classifier``
     - Gap and preamble checks (a 56-bit subtraction and two comparisons fill the cycle)
   * - 2 to 5
     - ``vtie_measure``
     - Skew, TIE, limit checks, result and summary assembly
   * - 6
     - trigger output register
     - ``trigger`` pulse, and the trigger event for ``TRIGGERS`` and ``IRQ_STATUS``

``trigger`` is a one-cycle pulse in cycle 6 when any violation of the pair is enabled in
``CTRL``. ``VIOLATIONS`` counts a pair's violations in cycle 5, one cycle before its trigger
event. The TIE enable applies to strobe edges and the skew enable to DQ edges. The
classifier's burst state passes straight to the DQ edges of the same pair, and a state change
made by slot 0 applies to slot 1.

Bursts
~~~~~~

The strobe channel is set in ``CTRL``. A strobe edge whose gap since the previous strobe edge is
larger than ``GAP``, or the first strobe edge since reset, opens a preamble and closes any open
burst. The next strobe edge ends the preamble. If the preamble lasted at least ``SPLIT`` the
burst is a read burst, otherwise a write burst. That edge is data edge 0 of the burst and its
time is the burst reference *t_ref*. Data strobe edge *n* is expected at *t_ref* + *n* x ``UI``,
accumulated edge by edge, and its TIE is its time less the expected time (0 for edge 0). A burst
has ``EDGES`` data strobe edges (256 when ``EDGES`` is 0). After the last of them, edge
``EDGES`` - 1, the burst stays open until the next strobe edge leaves the merge, so that the DQ
edges of the last beat are measured in it. That strobe edge closes the burst and is itself
outside it, unless its gap is larger than ``GAP``, in which case it opens a preamble as above. A
gap closes an open burst at any point. Strobe edges after the close and before the next gap are
outside any burst. The preamble, from the strobe edge that opens it up to data edge 0, is outside
any burst. That edge and the DQ edges that leave the merge in it have the burst flags at 0 and are
not counted in a summary.

``GAP`` and ``SPLIT`` are compared with the unsigned 56-bit modular distance between the two
strobe edges. A gap opens a preamble only when it is strictly greater than ``GAP``, and it does
so even if a preamble is open, so a long gap never ends a preamble. A preamble of exactly
``SPLIT`` makes a read burst. Every close happens at a strobe edge that leaves the state outside
a burst or in a preamble, so one merge pair closes at most one burst.

Burst membership follows the merge order, within a merge pair as well. When one pair carries the
closing strobe edge and a DQ edge, a DQ edge in slot 0 is inside the burst and counted in its
summary, and a DQ edge in slot 1, behind the closing edge, is outside it. The outcome is the same
as if the two edges had left in different pairs. The closing phase is prepared from registers
with the classifier's other outcomes ahead of the gap tests, so the stage budget above is
unchanged.

The burst state is cleared only by reset. It survives a channel disable, and a burst that sees
no further strobe edge, after its last data strobe edge included, is never closed or written.

A DQ edge is an edge of any channel other than the strobe channel. Its skew is its time less
the time of the nearer of the last two strobe edges seen, on either side. A DQ edge exactly
midway between them is measured against the later one. Before the first strobe edge since
reset the skew is 0. A DQ edge outside a burst still reports its skew, with the burst and
violation flags at 0.

A DQ edge inside a burst violates when its absolute skew exceeds ``SKEW_LIMIT``. A data strobe
edge violates when its absolute TIE exceeds ``TIE_LIMIT``. Both compare the exact value, and
only the reported value and the summary maxima saturate.

A strobe that stops after its last data strobe edge, with no postamble edge, is a known
weakness. The burst then stays open until the next strobe edge, normally the preamble of the
next burst after a gap. DQ edges that leave the merge in that gap are measured in the burst,
against the nearer of its last two strobe edges, and can violate ``SKEW_LIMIT``.

Results, summaries and tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The measurement gives a 32-bit result for every edge that leaves the merge, or only for the
violating ones when ``CTRL`` selects the violations mode. A result holds the kind (skew of a DQ
edge or TIE of a strobe edge), the channel, the burst state, the violation flag and the value
in TU, signed and saturated. The results of one merge pair are packed into one 64-bit stream
word, which enters the 16-word result FIFO. When the FIFO is full the whole word is dropped and
counted, and the merge is never stalled.

At every burst close the measurement writes a 128-bit summary: *t_ref*, the number of data
strobe edges, read or write, whether anything in the burst violated, the number of DQ edges
measured, and the largest absolute skew and TIE. The summary goes to the filling one of the two
burst tables, from entry 0 upward. Software reads the other table. The tables swap only on a
command, which hands the filling table and its count to the reader and starts the other
table empty. A full table (256 entries) drops further summaries and counts them. The formats,
the packing, the swap and the counters are given in *Vestry-TIE interface*.


Sizes and margins
-----------------

Lane FIFO depth
~~~~~~~~~~~~~~~

The core reads a lane buffer at up to one word per core cycle (1.125 G words/s) against at
most 0.5 G words/s written, so a buffer holds only the lane skew and the synchronizer latency.
The fullest case is a held ALIGN while the deskew waits for the other lane. The held ALIGN
waits in the head register, so at depth 16 the entries hold at most:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Words
   * - Lane skew
     - 8
   * - Write pointer to the core side and into the head (3 core cycles, 2.67 ns), pop
       (1 core cycle, 0.89 ns), read pointer back to the lane side (3 lane cycles, 6.0 ns):
       9.56 ns at 2.0 ns per word
     - 5
   * - Total against 16 entries
     - 13

Three entries are spare at depth 16, and 35 at the default depth of 48. In ALIGNED the head word
of the leading lane waits for its partner in the same way, and the same bound holds. After a
reset released between the two ALIGN words of a slot, a held ALIGN can wait for 13 words of the
other lane before it is dropped, and a buffer of depth 16 can then overflow. The lost words
belong to a block that is discarded anyway, and the next ALIGN, at least 24 slots later, arrives
after the buffer has drained.

Merge rate
~~~~~~~~~~

Each channel offers at most one record (edge or marker) per slot, so four fully loaded
channels offer 4 x 0.5 = 2.0 G records/s. The merge emits up to 2 records per core cycle,
2.25 G records/s, which leaves 12.5% margin. Two records leave in every cycle in which two head
entries may leave. A queue refills its head by one record per cycle, so the records of one queue
beyond its four head entries leave at one per cycle.

Queue time and the spread of channel offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full load a channel delivers one record every 2 ns, so the 128 records in a queue's SRAM hold
256 ns of its channel's traffic. The 4 head entries are left as margin. A record of channel *a*
waits in its queue until every other channel's bound has reached its key. For a pair of enabled
channels *a* and *b* the wait is

   (offset_a + window_a) - (offset_b + window_b) + guard_b + lag_b + (latency_b - latency_a)

where *window* is ``WINDOW`` for a DQ channel and 0 for the strobe channel, *guard_b* is channel
*b*'s ``GUARD``, *lag_b* is the largest detection lag that *b*'s front end subtracts from its IDLE
counts, and *latency* is the delay from a channel's front end to its queue. Up to 8 words of
lane skew (16 ns), with 8 ns allowed for the synchronizers and pipelines, make the latencies
differ by as much as 24 ns. Software must therefore keep, for every ordered pair of enabled
channels, all terms converted to signal time:

   (offset_a + window_a) - (offset_b + window_b) + guard_b + lag_b ≤ 232 ns

With equal guards and lags, the offsets of the enabled channels, with ``WINDOW`` added to those
of the DQ channels, must lie within 232 ns less the guard and lag of each other. Offsets are
in TU and guards in samples, so the conversion uses the front end's sample period. The block
does not check this rule. When it is broken, records are dropped at the full queue and
counted in ``QUEUE_DROP``, and the output stays in order.

Result stream
~~~~~~~~~~~~~

Each merge pair gives at most one stream word, so the result port carries at most one word per
core cycle, 1.125 G words/s (72 Gbit/s). In the all-edges mode at full load, 2.0 G edges/s make
between 0.89 and 1 word per cycle. A sink that takes one word every cycle loses nothing. The
16-word FIFO, with the skid and output registers behind it, covers ``res_ready`` low for at
least 16 cycles, provided the stream then has idle cycles to drain it. In the violations mode
the rate follows the violation rate.

Burst tables
~~~~~~~~~~~~

A table holds 256 summaries of 4 words, 1,024 words in all. The shortest full burst is the
preamble edge and ``EDGES`` data strobe edges at one edge per 2 ns, which is 34 ns at the reset
value of 16, plus the gap. A table therefore fills in no less than 256 x 34 ns = 8.7 µs. Software
reads one word per AXI4-Lite transaction. A master that keeps ``axi_arvalid`` and ``axi_rready``
high reads a table word every five ``cfg_clk`` cycles (8.9 ns), so a full table takes 9.1 µs,
and a processor behind an interconnect takes several times longer. You should read only the
first ``READ_COUNT`` entries after each swap. Summaries are lost, and counted, only when
bursts arrive on average faster than software reads four words.


Port budgets of the partition
-----------------------------

The partition's port budgets split each clock period between the partition and the top. They
count from the mean clock arrival at the port registers, as the top's budgets do, because the
trees are balanced across both levels. The lane words are the exception. Their clock reaches the
partition's pins without a tree at the top, and a word can change just after its clock edge, so
their budgets count from the clock at the pin. The partition then holds each lane word long
enough for its own lane tree (about 120 ps at the fast corner), and the top needs no hold
buffers on the 264 lane wires. The figures below are the delays outside the
partition, which its constraints set as input and output delays. The side that holds the
long wire gets the larger share. Of the 861.9 ps that ``core_clk`` leaves after its setup
uncertainty, the record bus keeps 600 ps at the top for the wire from the partition's north
edge to the queue input registers at the centre of the top and their setup. The partition then
has 261.9 ps for its pin register and the route to the pin. The reset and configuration inputs
are registered at the partition's pins, so the top keeps 600 ps for its registers and the
route, and the partition has 261.9 ps from the pin to its boundary register. A wire that short
is faster than hold needs at the fast corner, so the partition's share must also hold the
buffers that delay it. With 161.9 ps the window between setup and hold was about 40 ps wide, and
the hold buffers that the flow placed in it missed one side or the other by up to 8 ps. With
211.9 ps it closed again once the core tree had its root delay for the shift clock, whose 5%
derates take about 13 ps from the window (-3.5 ps of setup after hold padding, on the first
routing run of the revised partition). The top had at least 178 ps of setup slack on these
paths (top-signoff-7), so its share was cut to 600 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - Ports
     - Clock
     - Delay outside
     - Reason
   * - ``lane<l>_data``, ``lane<l>_ctrl`` (input)
     - ``lane<l>_clk``
     - 930 ps, from the clock at the pin
     - 900 ps at the top's pin plus 30 ps for the short route to the partition pin above it
   * - ``rec_valid``, ``rec_data``, ``stat_*`` (output)
     - ``core_clk``
     - 600 ps
     - Long route to the queues at the centre of the top
   * - ``rst_n``, ``cfg_enable``, ``cfg_offset``, ``cfg_guard``, ``cfg_max_step`` (input)
     - ``core_clk``
     - 600 ps
     - Top register and route, boundary register next to the pin
   * - ``lane<l>_rst_n`` (input)
     - none
     - 600 ps at most to the first synchronizer stage
     - Asynchronous, goes only to reset synchronizers
   * - ``scan_in``, ``scan_en`` (input), ``scan_out`` (output)
     - ``scan_clk``
     - shift mode only
     - 10 ns period leaves ample room

The block reset also enters each lane domain through a synchronizer, and that path is held to
600 ps like the Gray pointer buses. The configuration inputs are launched on ``cfg_clk`` and
budgeted against ``core_clk``, which is the stricter case because every ``cfg_clk`` edge is also
a ``core_clk`` edge. Port drivers and loads are those of the top (``BUFx4_ASAP7_75t_R``, 5 fF).


Floorplan
---------

The outline is a 2:1 rectangle, twice as wide as it is tall. The four partitions sit in a row
along the south edge, facing the PHY, with plain channels of at most 12 µm between them. The
lane pins of each channel enter on the south edge below its partition. The result stream,
trigger, AXI4-Lite, ``irq``, ``cfg_clk_out``, ``rst_n`` and scan pins are on the north edge, with
``core_clk`` at its centre.

::

    north: core_clk, res_*, trigger, axi_*, irq, cfg_clk_out, rst_n, scan_*
   +----------------------------------------------------------------------+
   | [BT0]      regs   result port   measure   classifier          [BT1]  |
   | (MY)       [Q0 MY]           merge             [Q2 R0]         (R0)  |
   |            [Q1 MY]                             [Q3 R0]               |
   | +--------------+ +--------------+ +--------------+ +--------------+  |
   | | u_channel0   | | u_channel1   | | u_channel2   | | u_channel3   |  |
   | +--------------+ +--------------+ +--------------+ +--------------+  |
   +----------------------------------------------------------------------+
    south: ch0..ch3 lane pins, each group below its partition

The queues stand in two columns near the centre, Q0 over Q1 (MY) west of the merge and Q2 over
Q3 (R0) east of it. Every queue has its 210 signal pins on one 33.6 µm edge (M4), which faces
the merge. Leave 6 to 8 µm of rows in front of each pin edge. The macros' typical-only Liberty
asks for 50 ps of hold at every corner, which costs about five buffers on each input, about
4,300 buffers for the six macros, counted in the top's area. Mirrored copies are placed on
track. The burst tables (16.72 x 84 µm) are placed R0 or MY only, because their pins and supply
stripes are on M4, with their pin edges facing the central logic.

Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry power, and the top may
route M6 and M7 over the partitions.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

The target is 58% in the partition and 53% at the top. In the partition it is the
standard-cell area, taps included, over the core. At the top it is the area of the top's
standard cells, its SRAMs and the four partition outlines, over the top's core.

The plan's cell estimates (see "Levels") gave each partition an outline of about 4,200 µm² at
58%, and the top's own cells and SRAMs about 5,830 µm², which is 11,000 µm² at 53%. The SRAMs
alone are 4 x 8.36 x 33.6 + 2 x 16.72 x 84 = 3,933 µm².

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Placed area, 4 x 4,200 + 5,830
     - 22,630 µm²
   * - Top core at 53%
     - 42,700 µm²
   * - 2:1 outline
     - 292 x 146 µm
   * - Width of a square partition
     - 64.8 µm (square root of 4,200)
   * - Four partitions at least that wide, with 12 µm channels
     - 4 x 64.8 + 3 x 12 = 295 µm, more than 292
   * - Tallest partition with a table above it (146 - 86 with halos)
     - 60.1 µm

The geometry is tight, and two arrangements fit:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Tables above the row
     - Tables beside the row
   * - Partition
     - 70 x 60 µm
     - 59 x 71 µm
   * - Channels
     - 4 µm
     - 6 µm
   * - Row width
     - 4 x 70 + 3 x 4 = 292 µm
     - 4 x 59 + 3 x 6 = 254 µm
   * - Burst tables
     - In the band above the row, 60 + 86 = 146 µm
     - At the west and east ends, 19 µm each, aligned to the north edge
   * - Band above the row for the queue columns (2 x 33.6 = 67.2 µm)
     - 86 µm
     - 75 µm

A stricter reading of the top's utilization, its own cells and SRAMs over the area that the
partitions leave, does not fit a 2:1 outline. It gives a core of 4 x 4,200 + 11,000 =
27,800 µm², about 236 x 118 µm, and the partitions become about 96 µm tall. The 84 µm tables then
fit neither above them nor beside them.

The arrangement is chosen from the measured areas of the first synthesis, as recorded in
"Floorplan computation" below. The outline that 53% gives is kept only if the tables fit with
margin in one of the two arrangements. Otherwise the smallest 2:1 outline that fits is used,
and the utilization miss is listed with its figure.

Floorplan computation
~~~~~~~~~~~~~~~~~~~~~

The first outlines (partition die 80.16 x 62.16 µm, top die 346.32 x 173.16 µm) were sized from
the first placement runs recorded in ``runs/``, before the hold buffers and the clock trees were
known. After routing, the partition's cells took 60.6% of its core (2,832.4 µm² of 4,673.9 µm²,
channel-signoff-6), over the 58% target. The outlines below are sized instead from that routed
cell area, which counts every buffer, tap and tie. They use the first of the two arrangements,
with the partitions wider than tall and the burst tables in the band above them.

The partition is sized for 57%, the middle of the window from 56% to 58%. The change of the
shift clock was expected to remove most of the 870 shift-mode hold buffers (HB1xp67, 0.058 µm²
each, about 51 µm²), which would leave about 2,790 µm² of cells. It did not: those buffers serve
chain hops between neighbouring flops of one domain, and 775 remain. The revised partition routed
at 2,851 µm², 58.4% of the core (channel-signoff-9), over the target, and the die-area ceiling
allows no larger core. Of those cells, 222 BUFx16f (71 µm²) formed the scan enable's buffer tree,
which placement's design repair builds. With buffers above BUFx8 barred for that step, the
partition routed at 2,803 µm² with taps, 57.4% of the core (channel-signoff-10), inside the window.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Partition quantity
     - Value
   * - Routed cell area, channel-signoff-6, less the shift-mode hold buffers
     - 2,832.4 - 51 = about 2,790 µm²
   * - Core at 57%
     - 4,895 µm²
   * - Core, 78.0 µm wide (kept, so that the top's partition row keeps its pitch), 232 rows of
       0.27 µm
     - 78.0 x 62.64 µm = 4,886 µm²
   * - Cell area that keeps 56% to 58%
     - 2,736 to 2,834 µm²
   * - Die, with 1.08 µm margins
     - 80.16 x 64.80 µm = 5,194 µm², under the 5,200 µm² ceiling

At the top, utilization counts the top's own cells, its SRAMs and the four partition outlines.
After routing (top-route-5) the top's own cells and SRAMs took 30,656 - 4 x 4,982.7 = 10,725
µm². With the new partitions the used area is about 10,725 + 4 x 5,194 = 31,500 µm². A die of at
most 61,600 µm² in a 2:1 outline is at most 175.5 µm tall. With the former 2.16 µm margins its
core would be at most 59,345 µm², so 31,500 µm² would be 53.1%, over the target at the largest
die allowed. The top's margins are therefore reduced to 1.08 µm, as in the partition. The
margin holds only the pins, since the grid has no ring.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Top quantity
     - Value
   * - Die
     - 350.64 x 175.32 µm (2:1), 61,474 µm², under the 61,600 µm² ceiling
   * - Core, with a 1.08 µm margin
     - 348.48 x 173.16 µm = 60,343 µm²
   * - Utilization at 31,500 µm² used
     - 52.2%; the window from 51% to 53% holds for 30,775 to 31,982 µm²
   * - Partition row on the south edge
     - 4 x 80.16 µm, leaving 27.84 µm for three plain channels of 9.28 µm. The placement
       script rounds the channel down to whole sites (9.072 µm) and the step down to a whole
       number of 0.432 µm (the M3, M4 and site pitches all divide it), 88.992 µm, which gives
       channels of 8.832 µm. The partitions' M3 pins then lie on the top's tracks.
   * - Partition die width that fills the core width with channels of 4 to 12 µm
     - 78.1 to 84.1 µm
   * - Band above the row
     - 173.16 - 64.80 = 108.4 µm
   * - Queue SRAMs
     - Two columns 44 µm apart at the centre, the west column MY and the east column R0
   * - Burst tables
     - West (MY) and east (R0) ends of the north edge

The 84 µm tables fit in the band above the row with 24.4 µm to spare, and the queue columns
(2 x 33.6 µm) fit between them. The utilization of each level after routing is given by the
cell report in its run record.


Power
-----

Static IR drop is at most 3% per rail in total, shared as 1.5% in each partition, measured
from its own supply pins, and 1.5% at the top. The SRAMs are taken at 1.5 mW (128x64) and
2.5 mW (256x128). The top has a mesh on M8 and M9 with its supply pins on M9, and straps on M5
and M6 in its own area. A partition has rails on M1 and M2 and straps up to M5, with its supply
pins on M5. The top joins them from M6.
