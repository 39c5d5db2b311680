# Top level power grid

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/2_floorplan.odb

# Supplies of every cell, SRAM and partition
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M5 and M6 straps in the top's own area, M7 to reach the mesh, and the M8 and M9 mesh with the supply pins on M9
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
# M7 to M9 at 10.8 um: at 21.6 um a queue SRAM (16.7 um wide) had at most one M7 strap of each net over it,
# and its current ran sideways on the M6 straps to reach one; that grid dropped 2.04% (top-signoff-2)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.32 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.32 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M5 supply pins joined from the M6 straps
define_pdn_grid -name partitions -macro -cells vtie_channel -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: their M4 supply pins joined from M5 straps over them
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
