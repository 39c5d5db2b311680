channel-route-2: partition routing with pins on M3
==================================================

With the pins on M3 and ``scan_en`` buffered, placement gave +81.7 ps and the clock tree +3.7 ps
setup and +4.2 ps hold. Global routing again had no overflow (M2 40.0%, M3 38.7%, M4 17.0%,
M5 4.4%), with +1.7 ps setup and +4.2 ps hold before detailed routing. Detailed routing went from 6,393
violations after its first pass and 933 after its second to 3 when its log was last read, and
ended within 41 minutes on 8 threads. The log was overwritten by the next run, so the final count
and the layers of the last violations are not recorded.

The stage then stopped at fill::

   [ERROR DPL-0050] No fillers found for SLVTN.

Repair had swapped some cells to SLVT, whose implant needs fillers of its own flavour, and the fill
list named only LVT and RVT fillers. Nothing had been saved after detailed routing, so the whole
route was lost. The fill list now holds the SLVT fillers too, and the stage writes its database after
detailed routing and before fill.
