top-route-2: burst table pins on track, and repair per corner and mode after global routing
=========================================================================================

The DRT-0255 stop of top-route-1 came from the burst tables' pin positions. Both tables stood with their
lower edge at y = 86.910 um, which put the centre of every M4 pin 30 nm off the M4 tracks (pitch 48 nm,
offset 12 nm). The east table (R0) still routed, since an M3 track ran through each of its 24 nm wide pins.
At the west table (MY) the nearest M3 track lay 7 nm from the pin's outer edge, and the router found no
path into 11 of its pins. A check of every macro pin on the clock-tree database gave::

   u_burst_table.g_table[0] fakeram_256x128 MY  pins 267 off-M4-track 267
   u_burst_table.g_table[1] fakeram_256x128 R0  pins 267 off-M4-track 267
   u_queue0..3              fakeregfile_128x64  pins 210 off-M4-track 0

The floorplan now moves each SRAM by less than one pitch so that its pin centres lie on an M4 track and
on an M3 track (``snap_to_tracks``). The tables moved down by 30 nm and sideways by 5 nm, and the queues
sideways by 7 to 11 nm. The floorplan check accepts a table within one M4 pitch of the north edge.

The routing stage was split into sessions, as the clock-tree stage already was: setup repair on
global-route parasitics with the slow corner alone, then functional hold, then shift-mode hold, then
detailed routing. The shift-mode repair now holds the clock gates' test enables at 0, so that the gated
registers are timed as sign-off times them.

This run was built from the clock tree again and stopped by hand in its shift-mode hold session. Its
global routing had no overflow, and its sessions reported::

   setup, slow corner alone, after 449 buffers and 2,254 resized cells:   worst slack max -8.8
   functional hold, both corners, after 132 hold buffers:                  worst slack min -12.7

The run was stopped because the shift-mode repair after the tree had padded functional paths. A hold
check in shift mode on the D pin of a scan flop judges a path that captures nothing, since scan_en
selects SI, and the repair had put two HB4 cells (208 ps) on the block reset's way into its
synchronizer, where the functional bound of 600 ps then failed by 147 ps on placement parasitics::

   rst_n (in)                                   490.38
   hold19427/Y (HB4xp67_ASAP7_75t_R)            594.24
   input16899/Y (BUFx2_ASAP7_75t_L)             622.52
   hold19428/Y (HB4xp67_ASAP7_75t_R)            726.76
   u_clock_reset.u_core_reset_sync.u_sync.stage_q[0]_reg/D
   slack (VIOLATED)                            -147.27

The top's shift SDC now cuts the paths to the scan flops' D pins, with the reason written beside it. On
the clock-tree database the shift-mode hold then has one miss, the forwarded clock ``cfg_clk_out``
(-20.2 ps at FF), which carries scan_clk as data in this mode. The stage was started again from the clock
tree with this change.
