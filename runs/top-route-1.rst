top-route-1: first routing of the top
=====================================

The top was routed from top-cts-2 on M2 to M7. The partitions' M3 pins now lie on the top's tracks,
since the partitions are stepped by 86.832 um, and the pin access stop of the trial route
(DRT-0073 on ``u_channel1/cfg_enable``) did not recur. Global routing gave no overflow (13.3% of the
resources, 546,314 um of wire), and repair on global-route parasitics, in a session with both corners,
ended at::

   worst slack max -19.6
   tns max -147.9
   worst slack min -16.5

Setup repair took about 70 minutes of the stage's two hours. Detailed routing then stopped in its first
pass::

   [ERROR DRT-0255] Maze Route cannot find path of net u_burst_table.g_table\[0\].u_table.read_data\[12\] in worker of routeBox ( 15960 87780 ) ( 19950 91770 ).

All 12 such nets lie between x = 16.0 and 20.0 um, at the pin edge of the west burst table, which is
placed MY with its M4 pins facing the centre. The east table (R0) was not named. The cause was not found
in this session. Candidates are pin access on the mirrored table's M4 pins, as with the partitions' M3
pins before, and the rows between the table and the partitions. The top therefore has no detailed
routing, GDS or sign-off run.
