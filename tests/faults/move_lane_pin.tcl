# Deliberate test bug: move one lane pin of the partition to the north edge
read_db build/vtie_channel/4_place.odb
set block [ord::get_db_block]
set box [$block getDieArea]
foreach pin [[$block findBTerm lane0_ctrl] getBPins] {
    set shape [lindex [$pin getBoxes] 0]
    set layer [$shape getTechLayer]
    odb::dbBox_destroy $shape
    odb::dbBox_create $pin $layer 1000 [expr {[$box yMax] - 48}] 1024 [$box yMax]
}
write_db build/vtie_channel/4_place.odb
