channel-signoff-11 to -13: the partition built from an empty folder
===================================================================

``make layout`` was started on a fresh clone of commit 74f50de with an empty ``build/``, beside the runs of
top-route-9, to find what a build from nothing does. The partition's stages ran with 6 threads:
synthesis, floorplan and grid gave the same files as the kept build of channel-signoff-10, and placement and
the clock-tree stage gave the same logs as the rerun of those stages on that build. Its routing differed
from the kept one: channel-signoff-10 was routed on the partition's first clock-tree database, which a
later rerun of placement and the tree reproduced except for two mirrored cells, and the clean build follows
the rerun. The partition of channel-signoff-10 is therefore not the one that the committed flow builds.

Two faults came out of it.

- **Top synthesis before the partition's early views.** The build stopped in the top's synthesis::

     make[1]: *** No rule to make target '.../build/vtie_channel/views/vtie_channel_slow.lib', needed by
     '.../build/vtie_top/orfs/results/asap7/vtie_top/base/1_1_yosys_canonicalize.rtlil'.  Stop.

  The top's synthesis reads the partition's early timing view and abstract as a black box, and ``make
  layout`` had not built them. The top's synthesis now depends on ``views-channel`` and takes both files
  into its stage key (commit 12adf7d).
- **Data slew in the partition.** The partition's own sign-off of that build
  (``signoff run signoff/vtie_channel.toml`` in the clone) failed one check::

     FAIL  electrical   7 of 13 items passed, 132 s
             fail slew/func/SS: 39 pins over; worst _21452_/A1 0.335 ns (at most 0.32), _21451_/A 0.335 ns (at most 0.32)
             fail slew/func/FF: 53 pins over; worst _21452_/A1 0.3465 ns (at most 0.32), _21451_/A 0.3464 ns (at most 0.32)
     SIGNOFF FAIL vtie_channel (not signed off): 27 passed; failed: electrical
     setup_slack_ns=0.018387 hold_slack_ns=0.001076 cell_area_um2=2779 power_mw=4.5233

  The pins over the limit hang on two placement buffers (``place408``, BUFx10, 79 loads over 20 x 27 um,
  and ``place452``, 100 loads) that fan out the lane buffers' ``read_address`` bits to the read
  multiplexers. At FF the drivers' own slew was 11.4 and 26.1 ps and the farthest loads saw 345.1 and
  320.5 ps, so the wires, not the drivers, set the slew. The global-route slew repair of the partition kept
  a margin of 10%, where the top's has kept 20% since top-signoff-4; both levels now keep 20% (commit
  e5fd2f7). Setup (+18.4 ps), hold (+1.1 ps) and every other check passed.

channel-signoff-12
------------------

The clean build was started again on commit e5fd2f7 from the partition's routing (46.2 minutes), and the
partition's sign-off of it gave::

   FAIL  electrical   11 of 13 items passed, 37 s
           fail slew/func/FF: 22 pins over; worst _15119_/C 0.3249 ns (at most 0.32), _15126_/C 0.3248 ns (at most 0.32)
           fail slew/shift/FF: 22 pins over; worst _15119_/C 0.3249 ns (at most 0.32), _15126_/C 0.3248 ns (at most 0.32)
   SIGNOFF FAIL vtie_channel (not signed off): 27 passed; failed: electrical
   setup_slack_ns=0.018382 hold_slack_ns=0.000646 cell_area_um2=2779.5 power_mw=4.5251

SS and TT now pass, and FF misses by 4.9 ps on the same fanouts. The slew repair runs at the slow corner
alone, and these wire-bound nets slew about 3% more at FF than at SS. The partition holds 194 signal nets of
more than 24 loads, up to 115, all behind placement buffers, since neither the kit nor the SDC limits
fanout. A fanout limit would rebuffer all of them; the margin of the partition's slew repair was raised to
30% instead (commit eed4b90), and the clean build started again from the partition's routing.

channel-signoff-13
------------------

On commit eed4b90 the clean build routed the partition again, and its sign-off (in the clone, where
the lock check has no locked copy to compare with) gave::

   SIGNOFF PASS vtie_channel: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   setup_slack_ns=0.019107 hold_slack_ns=0.00031 cell_area_um2=2780.7 power_mw=4.5258

Hold holds by only 0.3 ps. The same build then went on to the top's placement; the top was not routed in
this session, and the project's own checks and ``make signoff`` were not run on it.
