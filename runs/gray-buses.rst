Gray pointer buses, flat at SS and FF
=====================================

Release 1.1: the patched partition in the top of release 1.0
-------------------------------------------------------------

``scripts/flat_timing.py`` ran on the flow's final netlists and parasitics of the rebuilt top of release
1.0 and of the partition after its functional ECO (channel-eco-1), the databases that top-eco-signoff-3
and channel-eco-signoff-2 signed off, and it reported every bus as passing. The table is the script's own, with the
delay of the worst bit and the skew of the arrivals at the first synchronizer stage.

::

   bus                                       run         bits   delay   skew  status
   u_channel0/u_lane0_buffer.write_pointer   slow-func      7   133.4   44.5  pass
   u_channel0/u_lane0_buffer.read_pointer    slow-func      7   109.3   11.9  pass
   u_channel0/u_lane1_buffer.write_pointer   slow-func      7   149.7   65.0  pass
   u_channel0/u_lane1_buffer.read_pointer    slow-func      7   112.2   12.7  pass
   u_channel1/u_lane0_buffer.write_pointer   slow-func      7   133.4   44.5  pass
   u_channel1/u_lane0_buffer.read_pointer    slow-func      7   109.3   11.9  pass
   u_channel1/u_lane1_buffer.write_pointer   slow-func      7   149.7   65.0  pass
   u_channel1/u_lane1_buffer.read_pointer    slow-func      7   112.2   12.8  pass
   u_channel2/u_lane0_buffer.write_pointer   slow-func      7   133.4   44.5  pass
   u_channel2/u_lane0_buffer.read_pointer    slow-func      7   109.3   11.9  pass
   u_channel2/u_lane1_buffer.write_pointer   slow-func      7   149.7   65.0  pass
   u_channel2/u_lane1_buffer.read_pointer    slow-func      7   112.2   12.8  pass
   u_channel3/u_lane0_buffer.write_pointer   slow-func      7   133.4   44.6  pass
   u_channel3/u_lane0_buffer.read_pointer    slow-func      7   109.3   11.9  pass
   u_channel3/u_lane1_buffer.write_pointer   slow-func      7   149.7   65.0  pass
   u_channel3/u_lane1_buffer.read_pointer    slow-func      7   112.2   12.8  pass
   u_channel0/u_lane0_buffer.write_pointer   fast-func      7    68.6   24.3  pass
   u_channel0/u_lane0_buffer.read_pointer    fast-func      7    57.3    7.6  pass
   u_channel0/u_lane1_buffer.write_pointer   fast-func      7    78.4   36.3  pass
   u_channel0/u_lane1_buffer.read_pointer    fast-func      7    56.6    5.4  pass
   u_channel1/u_lane0_buffer.write_pointer   fast-func      7    68.6   24.3  pass
   u_channel1/u_lane0_buffer.read_pointer    fast-func      7    57.3    7.5  pass
   u_channel1/u_lane1_buffer.write_pointer   fast-func      7    78.4   36.2  pass
   u_channel1/u_lane1_buffer.read_pointer    fast-func      7    56.6    5.3  pass
   u_channel2/u_lane0_buffer.write_pointer   fast-func      7    68.6   24.3  pass
   u_channel2/u_lane0_buffer.read_pointer    fast-func      7    57.3    7.6  pass
   u_channel2/u_lane1_buffer.write_pointer   fast-func      7    78.4   36.3  pass
   u_channel2/u_lane1_buffer.read_pointer    fast-func      7    56.6    5.4  pass
   u_channel3/u_lane0_buffer.write_pointer   fast-func      7    68.6   24.3  pass
   u_channel3/u_lane0_buffer.read_pointer    fast-func      7    57.3    7.6  pass
   u_channel3/u_lane1_buffer.write_pointer   fast-func      7    78.4   36.2  pass
   u_channel3/u_lane1_buffer.read_pointer    fast-func      7    56.6    5.4  pass

Signed-off build: top-route-10 with channel-signoff-14
------------------------------------------------------

``make signoff`` on commit 7e0b3d5, from an empty ``build/``, ran ``python3 scripts/flat_timing.py`` on the
sign-off layouts and parasitics of top-signoff-17 and channel-signoff-14, and it reported every bus as
passing. The table is made from the sessions' ``gray_bit`` result lines, as below: the worst bit is the one
with the largest delay, the skew the spread of the arrivals at the first synchronizer stage with the
launching clock's latency included.

============================================  ======  =========  ==========  ============  =========  ============
Bus                                           Corner  Worst bit  Delay (ps)  Slack to 600  Skew (ps)  Slack to 120
============================================  ======  =========  ==========  ============  =========  ============
``u_channel0/u_lane0_buffer.read_pointer``    SS              6       115.7        +484.3       20.3         +99.7
``u_channel0/u_lane0_buffer.read_pointer``    FF              6        60.4        +539.6       11.9        +108.1
``u_channel0/u_lane0_buffer.write_pointer``   SS              6       134.9        +465.1       46.5         +73.5
``u_channel0/u_lane0_buffer.write_pointer``   FF              6        69.6        +530.4       25.5         +94.5
``u_channel0/u_lane1_buffer.read_pointer``    SS              6       115.7        +484.3       18.9        +101.1
``u_channel0/u_lane1_buffer.read_pointer``    FF              6        59.8        +540.2       10.8        +109.2
``u_channel0/u_lane1_buffer.write_pointer``   SS              6       149.0        +451.0       64.5         +55.5
``u_channel0/u_lane1_buffer.write_pointer``   FF              6        77.8        +522.2       36.0         +84.0
``u_channel1/u_lane0_buffer.read_pointer``    SS              6       115.7        +484.3       20.4         +99.6
``u_channel1/u_lane0_buffer.read_pointer``    FF              6        60.4        +539.6       11.9        +108.1
``u_channel1/u_lane0_buffer.write_pointer``   SS              6       134.9        +465.1       46.5         +73.5
``u_channel1/u_lane0_buffer.write_pointer``   FF              6        69.6        +530.4       25.5         +94.5
``u_channel1/u_lane1_buffer.read_pointer``    SS              6       115.7        +484.3       18.8        +101.2
``u_channel1/u_lane1_buffer.read_pointer``    FF              6        59.8        +540.2       10.8        +109.2
``u_channel1/u_lane1_buffer.write_pointer``   SS              6       149.0        +451.0       64.5         +55.5
``u_channel1/u_lane1_buffer.write_pointer``   FF              6        77.8        +522.2       36.0         +84.0
``u_channel2/u_lane0_buffer.read_pointer``    SS              6       115.7        +484.3       20.4         +99.6
``u_channel2/u_lane0_buffer.read_pointer``    FF              6        60.4        +539.6       11.8        +108.2
``u_channel2/u_lane0_buffer.write_pointer``   SS              6       134.9        +465.1       46.5         +73.5
``u_channel2/u_lane0_buffer.write_pointer``   FF              6        69.6        +530.4       25.5         +94.5
``u_channel2/u_lane1_buffer.read_pointer``    SS              6       115.7        +484.3       18.8        +101.2
``u_channel2/u_lane1_buffer.read_pointer``    FF              6        59.8        +540.2       10.8        +109.2
``u_channel2/u_lane1_buffer.write_pointer``   SS              6       149.0        +451.0       64.5         +55.5
``u_channel2/u_lane1_buffer.write_pointer``   FF              6        77.8        +522.2       36.0         +84.0
``u_channel3/u_lane0_buffer.read_pointer``    SS              6       115.7        +484.3       20.4         +99.6
``u_channel3/u_lane0_buffer.read_pointer``    FF              6        60.4        +539.6       11.8        +108.2
``u_channel3/u_lane0_buffer.write_pointer``   SS              6       134.9        +465.1       46.5         +73.5
``u_channel3/u_lane0_buffer.write_pointer``   FF              6        69.6        +530.4       25.5         +94.5
``u_channel3/u_lane1_buffer.read_pointer``    SS              6       115.7        +484.3       18.8        +101.2
``u_channel3/u_lane1_buffer.read_pointer``    FF              6        59.8        +540.2       10.8        +109.2
``u_channel3/u_lane1_buffer.write_pointer``   SS              6       149.0        +451.0       64.5         +55.5
``u_channel3/u_lane1_buffer.write_pointer``   FF              6        77.8        +522.2       36.0         +84.0
============================================  ======  =========  ==========  ============  =========  ============

All 16 buses pass at both corners, with at least 451.0 ps of delay slack and 55.5 ps of skew slack.

Revised design: top-route-7 with channel-signoff-10
---------------------------------------------------

The flat timing of ``make signoff`` on top-route-8 (flow of commit 91d0158) with the same partition gives
every bus within 0.1 ps of the figures below, at most 148.4 ps of delay and 64.0 ps of skew, and all pass.
The flat timing of the project's checks on top-route-9 (flow of commit 74f50de, sign-off layouts of
top-signoff-13 and -14) gives the same maxima at SS, and all pass.

``python3 scripts/flat_timing.py`` on commit 1fe3654 timed both levels flat from the sign-off layouts and
parasitics of top-signoff-8 and channel-signoff-10 (``build/signoff/LEVEL/layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef``), and reported every bus as passing. The table is made from the
sessions' ``gray_bit`` result lines: the worst bit is the one with the largest delay, the skew the spread of
the arrivals at the first synchronizer stage with the launching clock's latency included::

   u_channel0/u_lane1_buffer.write_pointer   slow-func      7   148.4   64.0  pass

============================================  ======  =========  ==========  ============  =========  ============
Bus                                           Corner  Worst bit  Delay (ps)  Slack to 600  Skew (ps)  Slack to 120
============================================  ======  =========  ==========  ============  =========  ============
``u_channel0/u_lane0_buffer.read_pointer``    SS              6       115.8        +484.2       20.3         +99.7
``u_channel0/u_lane0_buffer.read_pointer``    FF              6        60.4        +539.6       11.9        +108.1
``u_channel0/u_lane0_buffer.write_pointer``   SS              6       133.2        +466.8       44.7         +75.3
``u_channel0/u_lane0_buffer.write_pointer``   FF              6        68.7        +531.3       24.4         +95.6
``u_channel0/u_lane1_buffer.read_pointer``    SS              6       115.2        +484.8       18.7        +101.3
``u_channel0/u_lane1_buffer.read_pointer``    FF              6        59.5        +540.5       10.6        +109.4
``u_channel0/u_lane1_buffer.write_pointer``   SS              6       148.4        +451.6       64.0         +56.0
``u_channel0/u_lane1_buffer.write_pointer``   FF              6        77.6        +522.4       35.8         +84.2
``u_channel1/u_lane0_buffer.read_pointer``    SS              6       115.8        +484.2       20.4         +99.6
``u_channel1/u_lane0_buffer.read_pointer``    FF              6        60.4        +539.6       11.9        +108.1
``u_channel1/u_lane0_buffer.write_pointer``   SS              6       133.2        +466.8       44.6         +75.4
``u_channel1/u_lane0_buffer.write_pointer``   FF              6        68.7        +531.3       24.5         +95.5
``u_channel1/u_lane1_buffer.read_pointer``    SS              6       115.2        +484.8       18.6        +101.4
``u_channel1/u_lane1_buffer.read_pointer``    FF              6        59.5        +540.5       10.6        +109.4
``u_channel1/u_lane1_buffer.write_pointer``   SS              6       148.4        +451.6       64.0         +56.0
``u_channel1/u_lane1_buffer.write_pointer``   FF              6        77.6        +522.4       35.8         +84.2
``u_channel2/u_lane0_buffer.read_pointer``    SS              6       115.8        +484.2       20.4         +99.6
``u_channel2/u_lane0_buffer.read_pointer``    FF              6        60.4        +539.6       11.9        +108.1
``u_channel2/u_lane0_buffer.write_pointer``   SS              6       133.2        +466.8       44.7         +75.3
``u_channel2/u_lane0_buffer.write_pointer``   FF              6        68.7        +531.3       24.4         +95.6
``u_channel2/u_lane1_buffer.read_pointer``    SS              6       115.2        +484.8       18.6        +101.4
``u_channel2/u_lane1_buffer.read_pointer``    FF              6        59.5        +540.5       10.6        +109.4
``u_channel2/u_lane1_buffer.write_pointer``   SS              6       148.4        +451.6       64.0         +56.0
``u_channel2/u_lane1_buffer.write_pointer``   FF              6        77.6        +522.4       35.9         +84.1
``u_channel3/u_lane0_buffer.read_pointer``    SS              6       115.8        +484.2       20.4         +99.6
``u_channel3/u_lane0_buffer.read_pointer``    FF              6        60.4        +539.6       11.9        +108.1
``u_channel3/u_lane0_buffer.write_pointer``   SS              6       133.2        +466.8       44.7         +75.3
``u_channel3/u_lane0_buffer.write_pointer``   FF              6        68.7        +531.3       24.4         +95.6
``u_channel3/u_lane1_buffer.read_pointer``    SS              6       115.2        +484.8       18.7        +101.3
``u_channel3/u_lane1_buffer.read_pointer``    FF              6        59.5        +540.5       10.6        +109.4
``u_channel3/u_lane1_buffer.write_pointer``   SS              6       148.4        +451.6       64.0         +56.0
``u_channel3/u_lane1_buffer.write_pointer``   FF              6        77.6        +522.4       35.8         +84.2
============================================  ======  =========  ==========  ============  =========  ============

All 16 buses pass at both corners, with at least 451.6 ps of delay slack and 56.0 ps of skew slack. The
four partitions are one layout, so their figures agree within 0.1 ps. The rest of this record is the
previous design's.

Previous design: top-route-5 with channel-signoff-6
---------------------------------------------------

Every Gray pointer bus of the elastic buffers was timed across both levels, with the four partitions read as
netlists inside the top, by ``scripts/flat_timing.py`` on commit df5f601::

   python3 scripts/flat_timing.py --runs slow-func fast-func --checks gray \
       --top-netlist build/vtie_top/6_final.v --top-spef build/vtie_top/6_final.spef \
       --channel-netlist build/vtie_channel/6_final.v --channel-spef build/vtie_channel/6_final.spef

The netlists and parasitics are the final databases of top-route-5 (its final stage as carried to
top-signoff-6) and of channel-signoff-6. The kit has a single set of extraction rules, so the same parasitics
were read at both corners. Each session took about 3 minutes, and both reported no unannotated net::

   bus                                       run         bits   delay   skew  status
   u_channel0/u_lane1_buffer.write_pointer   slow-func      7   142.5   55.0  pass
   u_channel0/u_lane1_buffer.write_pointer   fast-func      7    74.6   30.5  pass
   flat_timing: all passed

The delay runs from the launching flop's clock pin to the D pin of the first synchronizer stage, as
``set_max_delay -ignore_clock_latency`` counts it. The skew is the spread of the arrivals at those D pins with
the launching clock's latency included. The worst bit is the one with the largest delay. The slacks are taken
against the specification's limits of 600 ps and 120 ps.

============================================  ======  =========  ==========  ============  =========  ============
Bus                                           Corner  Worst bit  Delay (ps)  Slack to 600  Skew (ps)  Slack to 120
============================================  ======  =========  ==========  ============  =========  ============
``u_channel0/u_lane0_buffer.write_pointer``   SS              6       139.9        +460.1       51.9         +68.1
``u_channel0/u_lane0_buffer.write_pointer``   FF              6        73.6        +526.4       29.1         +90.9
``u_channel0/u_lane0_buffer.read_pointer``    SS              6       135.7        +464.3       39.4         +80.6
``u_channel0/u_lane0_buffer.read_pointer``    FF              6        70.3        +529.7       21.9         +98.1
``u_channel0/u_lane1_buffer.write_pointer``   SS              6       142.5        +457.5       55.0         +65.0
``u_channel0/u_lane1_buffer.write_pointer``   FF              6        74.6        +525.4       30.5         +89.5
``u_channel0/u_lane1_buffer.read_pointer``    SS              6       119.7        +480.3       23.0         +97.0
``u_channel0/u_lane1_buffer.read_pointer``    FF              6        62.4        +537.6       13.4        +106.6
``u_channel1/u_lane0_buffer.write_pointer``   SS              6       139.9        +460.1       51.9         +68.1
``u_channel1/u_lane0_buffer.write_pointer``   FF              6        73.6        +526.4       29.2         +90.8
``u_channel1/u_lane0_buffer.read_pointer``    SS              6       135.7        +464.3       39.4         +80.6
``u_channel1/u_lane0_buffer.read_pointer``    FF              6        70.3        +529.7       21.9         +98.1
``u_channel1/u_lane1_buffer.write_pointer``   SS              6       142.5        +457.5       55.0         +65.0
``u_channel1/u_lane1_buffer.write_pointer``   FF              6        74.6        +525.4       30.5         +89.5
``u_channel1/u_lane1_buffer.read_pointer``    SS              6       119.7        +480.3       22.9         +97.1
``u_channel1/u_lane1_buffer.read_pointer``    FF              6        62.4        +537.6       13.4        +106.6
``u_channel2/u_lane0_buffer.write_pointer``   SS              6       139.9        +460.1       51.9         +68.1
``u_channel2/u_lane0_buffer.write_pointer``   FF              6        73.6        +526.4       29.2         +90.8
``u_channel2/u_lane0_buffer.read_pointer``    SS              6       135.7        +464.3       39.4         +80.6
``u_channel2/u_lane0_buffer.read_pointer``    FF              6        70.3        +529.7       21.9         +98.1
``u_channel2/u_lane1_buffer.write_pointer``   SS              6       142.5        +457.5       55.0         +65.0
``u_channel2/u_lane1_buffer.write_pointer``   FF              6        74.6        +525.4       30.5         +89.5
``u_channel2/u_lane1_buffer.read_pointer``    SS              6       119.7        +480.3       22.9         +97.1
``u_channel2/u_lane1_buffer.read_pointer``    FF              6        62.4        +537.6       13.4        +106.6
``u_channel3/u_lane0_buffer.write_pointer``   SS              6       139.9        +460.1       51.9         +68.1
``u_channel3/u_lane0_buffer.write_pointer``   FF              6        73.6        +526.4       29.1         +90.9
``u_channel3/u_lane0_buffer.read_pointer``    SS              6       135.7        +464.3       39.4         +80.6
``u_channel3/u_lane0_buffer.read_pointer``    FF              6        70.3        +529.7       21.9         +98.1
``u_channel3/u_lane1_buffer.write_pointer``   SS              6       142.5        +457.5       55.0         +65.0
``u_channel3/u_lane1_buffer.write_pointer``   FF              6        74.6        +525.4       30.6         +89.4
``u_channel3/u_lane1_buffer.read_pointer``    SS              6       119.7        +480.3       23.0         +97.0
``u_channel3/u_lane1_buffer.read_pointer``    FF              6        62.4        +537.6       13.4        +106.6
============================================  ======  =========  ==========  ============  =========  ============

All 16 buses pass at both corners, with at least 457.5 ps of delay slack and 65.0 ps of skew slack. The four
partitions are one layout, so their figures agree within 0.1 ps. Bit 6, the bit that changes when a pointer
wraps, is the slowest bit of every bus.

Checks of the script
--------------------

The recorded sessions were replayed through a stand-in for ``sta`` that prints an edited copy of each log, and
the script failed on every damaged input:

===================================================  ====================================================
Input                                                Result
===================================================  ====================================================
one bus left out of the SS session                   FAIL, ``... read_pointer at slow-func: not reported``
one bit of a bus left out                            FAIL, ``... write_pointer at slow-func: 7 bits, not 7``
a delay written as ``139.9ps``                       FAIL, ``unparsed line`` and the bus's bit count
the FF session cut after the Gray heading            FAIL, 17 items, the end of the session missing
===================================================  ====================================================

Two weaknesses were found and left as they are:

- When a bit is missing, the message gives the bus's own bit count (7) instead of the number of bits
  reported, so it reads "7 bits, not 7".
- The Gray buses are reported only in functional sessions. With ``--runs slow-shift --checks gray`` the script
  times no bus and ends with ``flat_timing: all passed``.

Not run
-------

The typical corner, which the script does not offer, and the shift mode, in which the pointers do not cross
between clocks.
