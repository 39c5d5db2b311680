# Deliberate test bug: turn the first queue SRAM to face away from the merge
read_db build/vtie_top/4_place.odb
set queue [[ord::get_db_block] findInst {u_queue0.u_sram.u_memory}]
if {$queue eq "NULL"} {
    error "turn_queue: no instance u_queue0.u_sram.u_memory"
}
set turned [expr {[$queue getOrient] eq "MY" ? "R0" : "MY"}]
$queue setPlacementStatus PLACED
$queue setOrient $turned
$queue setPlacementStatus FIRM
write_db build/vtie_top/4_place.odb
