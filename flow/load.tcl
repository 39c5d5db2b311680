# Kit views, corners and parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set level $::env(LEVEL)
set build $::env(BUILD_DIR)

# Read the technology, the three Vt flavours and the SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "vtie_top"} {
    read_lef $::env(CHANNEL_VIEWS)/vtie_channel.lef
}

# Slow corner for setup, fast corner for hold
# Kit Liberty warnings that carry no information here
suppress_message STA 1111
suppress_message STA 1212
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [dict filter {slow SS fast FF typical TT} key $::env(VIEW_CORNER)]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
        }
    }

    # The SRAMs have one typical view: give each corner its own copy, since a library name loads once
    foreach macro {fakeregfile_128x64 fakeram_256x128} {
        set handle [open $lib_dir/$macro.lib]
        set text [read $handle]
        close $handle
        file mkdir $build/kit
        set handle [open $build/kit/${macro}_$corner.lib w]
        puts -nonewline $handle [string map [list "library($macro)" "library(${macro}_$corner)"] $text]
        close $handle
        read_liberty -corner $corner $build/kit/${macro}_$corner.lib
    }
    if {$level eq "vtie_top"} {
        read_liberty -corner $corner $::env(CHANNEL_VIEWS)/vtie_channel_$corner.lib
    }
}

