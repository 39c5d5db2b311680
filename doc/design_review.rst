Vestry-TIE design review
========================

Before design work, the architecture plan, which became *Vestry-TIE specification*, was read
against the statement of work alone, and concrete cases were worked through it step by step in
three groups: ordinary operation (O), limits, errors and mode changes (L), and budgets (B). The
same was done again for the revised plan, which gave six further cases (R1 to R6). R7 was found
after the RTL and the reference model were written, R8 and R9 in unit simulations of the merge
and the deskew, and R10 with the fix of R9. The revision of the shift clock and the outlines was
read the same way (S1 to S4), and the clock structure as built was read once more against the
statement of work and the specification alone (C1 to C5). The plan for a functional ECO of the
partition was read against the specification, the RTL and the sign-off configurations (E1 to E5).
E2 and E3 concern a deskew rule for case R10, which release 1.1 does not change, and the ECO of
release 1.1 follows the flow that E1, E4 and E5 fixed. The second round of the ECO was read against
the specification and its two RTL patches, with cases worked in small testbenches of the partition,
the deskew and the decode (E6 to E9). Every row below gives the failing
case, its severity, the fix that went into the specification or the reason for none, and the
test or run that covers it. Where the testbench found a fault in a fix, the row names the run
that failed before the correction and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Skew taken against the preceding strobe edge only. A read DQ edge 10 ps ahead of its
       strobe edge (UI 2,000 ps) reads as +1,990 ps, and the first bit after the preamble is
       measured against the preamble edge.
     - high
     - DQ keys carry the programmed window, so the following strobe edge leaves first. Skew is
       signed and taken against the nearest strobe edge.
     - bench run trigger
   * - O2
     - Classifier (one full cycle), five measure stages and the output register give 7 cycles
       against 6.
     - high
     - Stages fixed at classifier 1, measure 4, trigger register 1.
     - bench run trigger (``FIGURE trigger_latency_cycles``, at most 6)
   * - O3
     - ``core_clk`` events counted in ``cfg_clk``. Two drops in consecutive core cycles count as
       one, and a one-cycle ``cfg_clk`` command acts twice in ``core_clk``.
     - medium
     - Counters in ``core_clk``, read through the request path. Commands qualified by the
       divider phase.
     - bench run counters (drops and CRC errors on consecutive core cycles counted exactly, swap acts once)
   * - O4
     - Marker taken as the current sample count. With 8 samples of detection lag, a marker at
       1,000,080 releases another channel's edge at 1,000,078 before this channel's edge at
       1,000,075.
     - medium
     - A marker is a lower bound. The front end sends its count less its lag, and the decode
       subtracts a programmed guard.
     - bench run frontend (per-edge detection lag, guard, the 1,000,075 and 1,000,078 case)
   * - O5
     - Lanes at independent ppm. Lane 0 at +300 ppm and lane 1 at -300 ppm overflow a 32-entry
       buffer in about 67 us.
     - medium
     - Both lanes of a channel share the transmitter frequency. Channels may differ by up to
       600 ppm.
     - bench run workload (+300, -300, +150 and 0 ppm, 8 words of skew, full load,
       ``FIGURE records_dropped`` 0)
   * - L1
     - A reset released between the two lanes' ALIGN words (one release in 16 at 8 words of
       skew) pairs ALIGN words of different slots, and records are spliced from two slots.
     - high
     - ALIGN pair accepted only within 12 words, held ALIGN dropped on timeout, words discarded
       while unaligned, any single-lane event takes the channel unaligned. A lane whose held
       ALIGN was dropped is marked behind, and its backlog is not counted in the next hold.
     - bench run align (release at every slot from 12 before to 12 after an ALIGN, ±8 words
       of skew, default depth), partition bench at depths 16 and 48. Before the backlog rule, bench run align
       and the partition bench at depths 16 and 48 realigned 2 or 3 ALIGN periods late after a
       lane reset (gaps of up to 93 slots). Both pass with it, with a longest gap of 45 slots.
   * - L2
     - A synchronously reset divider stops ``cfg_clk`` for the whole reset, so the ``cfg_clk``
       domain never sees its reset and the AXI4-Lite outputs stay unknown.
     - high
     - Divider keeps running and is cleared once, in the fourth core cycle of reset, after the
       ``cfg_clk`` domain has taken its reset. The ``cfg_clk`` reset comes from a ``core_clk``
       register that rises 8 or 9 core cycles after the core reset.
     - bench run resets (AXI access in the first cycle after reset).
       With the clear in the first cycle of reset, run resets saw two read responses for one
       read. It passes with the clear in the fourth.
   * - L3
     - A channel that wraps first (head 3 x 4096 against 2^56 - 5 x 4096) leaves at once, and
       the other queues drop every record for a full period.
     - high
     - Every comparison by the sign of the 56-bit modular difference. Offsets bounded.
     - bench run wrap (across the 44-bit count and 2^56, offsets from -11 to +7 samples)
   * - L4
     - Sample count bit 30 flipped before the CRC is known holds the queue head for about
       0.1 s and drops about 50 million records.
     - medium
     - The decode checks every time against the previous one, drops and counts an implausible
       one, and suspends the channel until an ALIGN with good CRCs.
     - bench run errors (single-bit errors in records and markers), partition bench
   * - L5
     - A stopped lane clock leaves its channel neither disabled nor unaligned, and the other
       queues fill in 256 ns.
     - medium
     - A lane with no word for 16 core cycles takes its channel unaligned.
     - bench run lanestop (one lane, both lanes and the strobe lane stopped at full load)
   * - B1
     - At 53% the core is about 292 x 146 µm. Four partitions at least 64.8 µm wide with 12 µm
       channels need 295 µm, and the 84 µm tables fit above a partition only if it is at most
       60.1 µm tall.
     - high
     - Two arrangements in the floorplan (tables above 70 x 60 µm partitions or beside
       59 x 71 µm ones), chosen from the first synthesis. Outline kept only if the tables fit
       with margin.
     - floorplan computation in the specification, placement run records in runs/, floorplan
       check script
   * - B2
     - Cell limits at twice the estimates let three times the estimate pass, and
       ``LANE_FIFO_DEPTH`` could be set to reach a cell count.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings alone move the count
       by half. Every depth from 16 to 48 must meet the skew bound.
     - first-synthesis cell counts in the run table, partition bench at depths 16 and 48
   * - B3
     - ``cfg_clk_out`` had no clock entry, and the AXI4-Lite budgets count from the mean
       ``cfg_clk`` arrival while the master is clocked from the pin.
     - medium
     - ``cfg_clk_out`` defined as a generated clock and balanced within 30 ps of the mean
       ``cfg_clk`` arrival at the AXI registers.
     - early sign-off check of the constraints in ``func`` (passes); the clock script that measures the offset is not written yet
   * - B4
     - Two queues faced the back of another queue, so 210 nets each crossed a macro with
       about five hold buffers per input and no rows at the pins.
     - medium
     - Queues in two columns with their pin edges facing the merge and 6 to 8 µm of rows in
       front. Hold buffers counted in the top's area.
     - placement run records and layout picture in runs/; the congestion map and the hold buffer count at the SRAM pins come with routing and are not reported yet
   * - B5
     - The sign-off limits have no goals for utilization, clock skew and clock latency.
     - low
     - None. The command measures one level's bounding box and registers, while the targets
       apply through both levels. The project's own scripts measure them.
     - own utilization check in the floorplan check script; the insertion-delay and skew scripts are not written yet
   * - R1
     - The time check rejected legal IDLE markers earlier than the previous edge and then kept
       the channel from rejoining.
     - high
     - Earlier markers are ignored. Every realignment or resume takes a new base confirmed by
       two consistent times.
     - bench run frontend (markers earlier than the previous edge, lag and guard)
   * - R2
     - A probe-delay offset of 2^20 samples is far more than a 128-record queue absorbs.
     - high
     - The spread of the enabled channels' offsets and guards is limited to what a queue holds
       at full load (256 ns, of which 232 ns are left to software).
     - specification rule only; bench runs wrap and workload stay inside the limit, and no run goes beyond it
   * - R3
     - The result stream could not carry one result per DQ edge, and a full FIFO had no rule.
     - high
     - 32-bit results packed two per word from one merge pair. The port never stalls the merge,
       and a full FIFO drops whole words and counts them.
     - bench run merge (res_ready held low until the FIFO is full: whole words dropped and counted, the merge never stalls)
   * - R4
     - Closely spaced ALIGN words let the deskew pair different slots.
     - high
     - ALIGN words at least 24 slots apart.
     - bench run align (ALIGN words 24 slots apart, 8 words of skew, resets released between the two lanes' ALIGN words)
   * - R5
     - Records queued when their channel becomes unaligned were lost or misordered.
     - high
     - Queued records stay in the comparison and the watermark becomes invalid. The channel
       leaves the rule once its path is empty. The watermark is the key of the last record that
       left the head and stays valid while later records of the same aligned period pass
       through the path. A key equal to a watermark passes it.
     - bench run errors (a channel unaligned with records queued behind a hold), bench run frontend (all channels on one key for 180 slots). Before the
       watermark was kept through the path, run frontend overflowed all four queues (43, 85,
       109 and 158 drops). It passes with none.
   * - R6
     - The burst tables had no swap or full rule.
     - medium
     - Swap only on command with the count latched. A full table drops summaries and counts
       them.
     - bench run table (fill during a software read and a swap, count latched, full table drops and counts)
   * - R7
     - A burst closes at data strobe edge ``EDGES`` - 1. DQ edges that leave the merge after it,
       lagging it or leading it by less than the window, are reported outside the burst, never
       checked for violations and missing from the summary. In a read burst about half of the
       last beat's DQ edges escape.
     - medium
     - After edge ``EDGES`` - 1 the burst stays open until the next strobe edge leaves the merge.
       DQ edges in between are measured, checked against ``SKEW_LIMIT`` and counted in the
       summary. That strobe edge closes the burst and is outside it, or opens a preamble after a
       gap. In a merge pair, a DQ edge in slot 0 ahead of the closing edge is inside and one in
       slot 1 is outside. The stages stay at classifier 1, measure 4, trigger register 1. A
       strobe with no edge after its last data edge keeps the burst open across the gap, which
       is listed in the specification, section "Bursts".
     - bench run trigger, case burst_last_beat. It failed on the RTL before the fix (result 14
       outside the burst, READ_COUNT 5 for 4, VIOLATIONS 0 for 6) and passes after it.
   * - R8
     - A channel rejoins while its queue still holds records of its previous aligned period,
       and its new records are earlier than those but not earlier than the merge's last
       output. The late check passes them, and they leave out of order. This needs the
       channel's time to step back across a realignment.
     - medium
     - Each queue keeps its records in time order. The late check also drops a record whose
       key is earlier than the key of the last record that entered its queue while the queue
       or its path holds a record, and counts it in ``LATE_DROP``. Once both are empty only the
       merge's last output applies. The compare is made at the queue input and stays out of the
       select-and-pop loop.
     - bench run errors, case rejoin_order. It failed on the RTL before the fix (a stepped-back
       record of channel 1 left the merge, LATE_DROP 0 for 8) and passes after it.
   * - R9
     - A data word corrupted into ALIGN on one lane up to 13 slots before a real ALIGN takes
       the deskew out of ALIGNED, is held and is paired with the other lane's real ALIGN. The
       pairs that follow are spliced from two slots, one fewer than that distance, and reach
       the decode before the channel drops out. No CRC is compared for that block.
     - medium
     - In ALIGNED an ALIGN on one lane only is never held. It is popped and discarded with the
       other lane's word, the channel hunts from the following words and accepts the real
       ALIGN pair. The slots up to it are lost, and the interrupted CRC block is not checked.
       Other mismatched pairs are popped in ALIGNED as well and lose the same words as before.
     - bench run align, case single_lane_align. It failed on the RTL before the fix (spliced
       record at result 227, channels left unaligned) and passes after it.
   * - R10
     - A data word corrupted into ALIGN while the channel is already hunting is still held. If
       the other lane's real ALIGN follows within about 13 slots plus the held lane's lag
       (21 at 8 words of skew), the two are paired, and up to one fewer spliced records than
       that distance reach the decode. Most pass the time checks, and no CRC is compared.
     - low
     - Still open. It needs the false ALIGN between an unaligning event and the next ALIGN
       pair. The weakness is listed in the specification, section "Deskew".
     - Seen in a unit simulation of the deskew. Bench runs align and resets hold a lone ALIGN in
       HUNT on purpose, at 10 and 15 slots, where the hold gives up, and show a pair spliced at
       9 and 14 slots.
   * - S1
     - Balancing the shift clock does not fix hold at a chain head fed from a port.
       ``scan_in[7]`` drives ``u_channel3/scan_in[1]`` with no lock-up latch; once the partition's
       lane registers move to the balanced arrival, the hold requirement from the port moves with
       them, so the -23.4 ps miss of top-signoff-7 is not cured by the change alone.
     - high
     - Port-to-chain-head and chain-tail-to-port hold is repaired in each level's shift-mode hold
       repair before routing, and the top reads the partition's views merged over both modes there.
     - top sign-off slack in ``shift`` at SS and FF; flat shift-mode hold of the flat timing script
   * - S2
     - The ``cfg_clk`` mux took ``scan_clk`` straight from its port, so the ``cfg_clk`` registers
       lost the divider's leg against the core registers (latest core register 524.6 ps against a
       ``cfg_clk`` mean of 450.3 ps), and the AXI4-Lite output hold miss (-31.3 ps at FF) involves
       only ``cfg_clk`` cells.
     - high
     - The ``cfg_clk`` mux's test input is tapped off the core clock mux output and delayed by the
       top's clock-tree stage, so that the ``cfg_clk`` registers shift at the core registers' mean.
     - flat clock report: ``scan_clk`` skew over every flop of both levels at SS and FF; flat
       shift-mode hold at the AXI4-Lite outputs
   * - S3
     - The revision first called the top's 61,400 µm² a core; at 53% with 5,190 µm² partitions the
       core is about 59,200 µm², and built as written the die would exceed its own limit.
     - medium
     - Floorplan computation redone from the routed areas. With the die ceiling of 61,600 µm² and
       2.16 µm margins the core could not hold 53%, so the top's margins are 1.08 µm.
     - floorplan computation in the specification; cell report after routing; floorplan check
   * - S4
     - The die-area ceilings were derived from a routed area that includes about 870 shift-mode
       hold buffers per partition, which the change removes, so a ceiling set on them invites an
       oversized outline.
     - medium
     - The ceilings are upper bounds only. The outlines are sized from the routed area less those
       buffers, for 56% to 58% in the partition and 51% to 53% at the top.
     - cell report after routing; sign-off ``goals`` check on ``die_area_um2`` at both levels
   * - C1
     - The ``cfg_clk`` divider is a scan flop at the root of the ``core_clk`` tree. In ``shift``
       it takes ``scan_clk`` there, ahead of every other register by the whole tree, which breaks
       100 ps of flat ``scan_clk`` skew if it is counted, and its next chain hop needs hold delay.
     - high
     - The divider generates ``cfg_clk`` and is left out of the skew of ``core_clk`` and
       ``scan_clk`` in both modes, as the specification now says; its next hop is repaired by the
       top's shift-mode hold repair.
     - flat clock report, which names the divider it leaves out, at SS and FF; top sign-off slack
       in ``shift``
   * - C2
     - The specification still said in two places that each partition takes the ``core_clk``
       port net with its own scan mux, and that the lane clock pins lie above the partitions. A
       netlist built from that text leaves the partition chains without a shift clock.
     - medium
     - Both sentences corrected.
     - scan shift simulation through every chain of both final netlists
   * - C3
     - The clock muxes are plain AO22 cells. Changing ``scan_mode`` while a clock is high gives a
       runt pulse, and capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is a third mode with no
       constraints.
     - medium
     - No change to the cells. The specification and the integration notes require ``scan_mode``
       to change only with every clock held low and to stay constant through a test; the block is
       signed off in ``func`` and ``shift`` only, and capture constraints are the chip's.
     - none; a rule for the chip's clock controller, written in the integration notes
   * - C4
     - ``cfg_clk_out`` is sized against the mean of every ``cfg_clk`` register at the slow corner,
       while the target is 30 ps from the AXI4-Lite registers' mean at every corner.
     - low
     - The sizing is kept as an estimate; the target is checked against the AXI4-Lite registers'
       mean.
     - flat clock report at SS and FF, which fails beyond 30 ps
   * - C5
     - What ``cfg_clk_out`` carries in ``shift`` was not stated; it carries ``scan_clk``, which a
       master clocked from it would see.
     - low
     - Stated in the specification and the integration notes: the master must be held in reset
       or ignore the interface while the block shifts.
     - bench check that ``cfg_clk_out`` follows ``scan_clk`` in scan mode
   * - E1
     - Any deskew change that pops a word changes the pop nets, which enable each elastic
       buffer's head register, read pointer and 48-way storage select. Copying the fan-in cones
       of every changed register copies that select, over a thousand cells, onto the bounded
       crossing paths.
     - high
     - The registers and nets that the patch may change are listed before the ECO
       (``eco/expected_changes.txt``), the ECO stops on any other change, and the patch is cut at
       the pop: the head word's clock gate gets a new enable, and its storage select is kept.
     - channel-eco-1 (changed endpoints, cells added and removed); ``equiv`` and ``frozen`` in the
       partition's ECO sign-off
   * - E2
     - A CRC rule for R10 as first written realigns one ALIGN period late after a lone ALIGN in
       ALIGNED, and leaves four spliced records after a block reset.
     - high
     - No change in release 1.1, which leaves R10 open.
     - none
   * - E3
     - Rules that test only the held ALIGN let a false partner on the lagging lane through.
     - medium
     - No change in release 1.1, which leaves R10 open.
     - none
   * - E4
     - The bench already has twelve runs, the sign-off command's maximum, and it reads its cases
       from ``tests/cases/``, so a patched bench in a copy still reads the frozen cases.
     - medium
     - New cases join the ``lanestop`` run, both benches read the patched copy's cases, and the ECO
       design descriptions name that folder as the bench's data.
     - ``design`` and ``bench`` of both ECO configurations
   * - E5
     - The partition is at 57.4% against 58%, which leaves about 30 um2 for the patch, repair
       buffers and new flops included.
     - medium
     - The patch is held to that budget, and new flops are scan flops in an existing chain, listed
       under the clock tree's ``except``.
     - own cell report on the patched partition; ``frozen`` in the partition's ECO sign-off
   * - E6
     - Block reset with ``cfg_enable`` at 1 and lane 1 one word behind lane 0: lane 0's ALIGN reaches
       its head 9 core cycles after the release, before lane 1's first word. The deskew, which now
       hunts until each lane has delivered a word, discards it, so lane 1's ALIGN of that slot is
       held without a partner and the channel realigns 32 slots later than release 1.1 did.
     - low
     - No change. The rule holds for block and lane resets alike, and no record is wrong. The loss
       is stated in the specification ("Deskew").
     - none in the project's benches (a review testbench showed it)
   * - E7
     - The specification kept a lane's second word after a reset as well. A lane that delivers its
       first word within 16 core cycles and then stops for 20 loses its second and third words, as
       after any stop.
     - low
     - The specification now says that the lane runs as after any other word.
     - none in the project's benches (a review testbench showed it)
   * - E8
     - Two sentences described release 1.1: that a configuration change reaches the logic one cycle
       later, and that drained records carry the offset of the last cycle in which ``cfg_enable`` was
       1. With ``cfg_enable`` low for one cycle and the offset changed in that cycle, the enable
       follows 7 cycles late and the drained records carry the earlier offset.
     - low
     - Both sentences now state the rule of the enabled period.
     - ``channel_short_disable`` (enables 1 to 8 cycles after the fall); a one-cycle low only in a
       review testbench
   * - E9
     - After a block reset a running lane's first word reaches its head at most 15 core cycles after
       the release, by the synchronizer depths, against the stall limit of 16. A synchronizer's extra
       cycle makes the lane count as stopped.
     - low
     - No change. The lane then loses its first two words and the channel aligns at the next ALIGN
       pair. The margin is stated in the specification as derived and not simulated.
     - none
