--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -3,16 +3,23 @@
 source $::env(PROJECT_ROOT)/flow/load.tcl
 read_db $build/$::env(ECO_INPUT)
 set ::clock_tree_built 1
-read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift.sdc
-set_propagated_clock [all_clocks]
 
 # Hold the clock gates' test enables at 0. OpenSTA passes no clock edge through a clock gate whose test enable
 # is held at 1, which would leave every gated register untimed here, where sign-off times them.
 set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
-source $::env(PROJECT_ROOT)/flow/settings.tcl
 
-# Time on the extracted layout at the slow and fast corners
+# Time on the extracted layout at the corners that VIEW_CORNER names (slow and fast without it). The parasitics
+# and the test enables come before the constraints, as in sign-off's timer, since the port budgets take as
+# reference the register nearest the mean clock arrival at the time the constraints are read. With the
+# constraints read first, that mean left out the gated registers and the wires, the reference at FF came 14 ps
+# later than sign-off's, and a scan input that this stage saw hold by 13.8 ps missed by 0.5 ps in sign-off.
 read_spef $build/eco.spef
+read_sdc $::env(PROJECT_ROOT)/constraints/$level.shift.sdc
+set_propagated_clock [all_clocks]
+source $::env(PROJECT_ROOT)/flow/settings.tcl
+foreach name [array names ::clock_arrival::chosen] {
+    puts "eco: port budgets of [lindex [split $name ,] 0] against [lindex [split $name ,] 1]"
+}
 report_worst_slack -min -digits 1
 report_tns -min -digits 1
 set block [ord::get_db_block]
