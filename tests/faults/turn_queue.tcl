# Deliberate test bug: turn the first queue SRAM to face away from the merge
read_db build/vtie_top/4_place.odb
set queue [[ord::get_db_block] findInst {u_queue0.u_sram.u_regfile}]
$queue setPlacementStatus PLACED
$queue setOrient R0
$queue setPlacementStatus FIRM
write_db build/vtie_top/4_place.odb
