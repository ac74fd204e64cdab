# Abstract of the block, as the frozen flow's finishing stage writes it, to
# $abstract_file

set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
    format %.4f [expr {$value / double($::units)}]
}
proc rect {box} {
    return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

set die [$block getDieArea]
set lef [open $abstract_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

foreach bterm [$block getBTerms] {
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND}} {
        set name [$bterm getName]
        puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE SIGNAL ;\n    PORT"
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $lef "      LAYER [[$box getTechLayer] getName] ;\n        [rect $box]"
            }
        }
        puts $lef "    END\n  END $name"
    }
}

foreach net [$block getNets] {
    set use [$net getSigType]
    if {$use in {POWER GROUND}} {
        set name [$net getName]
        puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;"
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                    puts $lef "        [rect $sbox]"
                }
            }
        }
        puts $lef "    END\n  END $name"
    }
}

set west [microns [$die xMin]]
set south [microns [$die yMin]]
set east [microns [$die xMax]]
set north [microns [$die yMax]]
set inner_x [format %.4f $notch_x]
set inner_y [format %.4f $notch_y]
set outline [list $west $south $east $south $east $inner_y $inner_x $inner_y $inner_x $north $west $north]

# The kit's Pad layer above M9 is left free for the chip's bump pads.
set top_level [[[[ord::get_db] getTech] findLayer [lindex $supply_only_layers end]] getRoutingLevel]
puts $lef "  OBS"
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        puts $lef "    LAYER [$layer getName] ;"
        puts $lef "      POLYGON $outline ;"
    }
}
puts $lef "  END"
puts $lef "END $top\n\nEND LIBRARY"
close $lef
