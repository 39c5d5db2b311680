# Abstract and netlists of one level

set level $::env(LEVEL)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_SOURCE)/$level/6_final.odb
set block [ord::get_db_block]
puts "block layout: $level"

# Write the netlist with every cell and its supply pins, and the logical netlist without the physical-only cells
# (fillers, decaps and taps). Tie cells drive logic and stay in both.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
file mkdir $out/netlist
write_verilog -include_pwr_gnd $out/netlist/${level}_physical.v
write_verilog -remove_cells $physical $out/netlist/$level.v

# The partition's abstract is the one that the top was built and signed off with
if {$level ne "vtie_top"} {
    exit
}

# Write the abstract, then keep its obstructions on M1 to M7 and add the M8 straps to the supply pins beside the
# M9 pins, so that the chip's grid can land on either layer
file mkdir $out/work $out/lef
write_abstract_lef -bloat_occupied_layers $out/work/vtie_top_abstract.lef
set scale [expr {double([$block getDbUnitsPerMicron])}]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                set corners {}
                foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    lappend corners [format %.3f [expr {$value / $scale}]]
                }
                dict lappend straps $net "        RECT  [join $corners] ;"
            }
        }
    }
    if {![llength [dict get $straps $net]]} {
        error "block layout: $net has no M8 straps"
    }
}
set handle [open $out/work/vtie_top_abstract.lef]
set lines [split [read $handle] \n]
close $handle
set kept {}
set pin ""
set obstruction 0
set layer ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
    } elseif {[regexp {^  END (\S+)$} $line]} {
        set pin ""
    } elseif {$line eq "  OBS"} {
        set obstruction 1
    } elseif {$obstruction && $line eq "  END"} {
        set obstruction 0
    }
    if {$obstruction && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} continue
    } elseif {$obstruction && [string match "*RECT*" $line] && $layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        continue
    }
    if {$pin in {VDD VSS} && $line eq "    END"} {
        lappend kept "      LAYER M8 ;" {*}[dict get $straps $pin]
    }
    lappend kept $line
}
set handle [open $out/lef/vtie_top.lef w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "block layout: vtie_top.lef with [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps on M8"
