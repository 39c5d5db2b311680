# Top database with the patched partition's abstract

read_db $::env(TOP_DB)

# Read the patched abstract as a library of its own and move the four partitions onto it. Its pins and
# outline are the frozen partition's, so no placement or wire changes. Keep the renamed copy out of the
# DEF's folder, since the GDS stream reads every LEF that it finds there.
file mkdir $::env(ECO_BUILD)/relink
set lef $::env(ECO_BUILD)/relink/vtie_channel_eco.lef
file copy -force $::env(CHANNEL_VIEWS)/vtie_channel.lef $lef
read_lef $lef
set master [[[ord::get_db] findLib vtie_channel_eco] findMaster vtie_channel]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "vtie_channel" && [$inst swapMaster $master]} {
        incr moved
    }
}
if {$moved != 4} {
    error "top_relink: $moved partitions moved onto the patched abstract, not 4"
}
puts "top_relink: 4 partitions on the patched abstract"
write_db $::env(ECO_BUILD)/6_final.odb
