# Filler cells, and the final database, netlist, abstract and parasitics

source [file join [file dirname [info script]] common.tcl]
load_stage 11_eco 0

set block [ord::get_db_block]
set top $::env(DESIGN_TOP)
set final $build/final
file mkdir $final

# decaps
# Decaps take the free sites ahead of the fillers, each bin at the weight
# of its region. A gap gets decaps over its weight's share of its sites,
# largest cell first, and what a gap cannot take is carried to the next gap
# of the same bin. The fillers close what is left.
source [file join [file dirname [info script]] .. scripts units.tcl]
source [file join [file dirname [info script]] decap.tcl]

set bin [um $decap_bin]
set regions [decap_bin_regions $block [assign_units $block] $bin]
set decap_masters {}
foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    lappend decap_masters [list $master [expr {[$master getWidth] / [[$master getSite] getWidth]}]]
}

set carry {}
set count 0
foreach gap [decap_gaps $block $bin] {
    lassign $gap x y orient sites column row
    set region rest
    if {[dict exists $regions "$column $row"]} {
        set region [dict get $regions "$column $row"]
    }
    set target [expr {[dict get $decap_weights $region] * $sites}]
    if {[dict exists $carry "$column $row"]} {
        set target [expr {$target + [dict get $carry "$column $row"]}]
    }
    set room [expr {min($sites, int($target))}]
    set used 0
    foreach entry $decap_masters {
        lassign $entry master width
        while {$room - $used >= $width} {
            set inst [odb::dbInst_create $block $master DECAP_[incr count]]
            $inst setOrient $orient
            $inst setLocation [expr {$x + $used * [[$master getSite] getWidth]}] $y
            $inst setPlacementStatus FIRM
            incr used $width
        }
    }
    dict set carry "$column $row" [expr {min($target - $used, [lindex $decap_masters 0 1])}]
}
puts "decaps: $count placed"

filler_placement $fill_cells
global_connect
check_placement

save_stage 12_final
file copy -force $build/12_final.def $final/$top.def
file copy -force $build/12_final.odb $final/$top.odb

# Fillers, decaps and taps have no logic and stay out of the netlist.
write_verilog -remove_cells [concat $fill_cells $decap_cells [list $tap_cell]] $final/$top.v
file copy -force $build/reports/scan_chains.txt $final/${top}_scan_chains.txt

# abstract
# The tool's abstract blocks the whole box on every layer, the notch
# included, and gives every strap of the grid as a supply pin. We write our
# own instead: the box as SIZE, each metal layer blocked over the L only,
# the signal pins as placed, and VDD and VSS as their M9 straps, which the
# bumps land on. The kit's technology has no OVERLAP layer, so the L is
# given by the obstructions alone.
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
    format %.4f [expr {$value / double($::units)}]
}
proc rect {box} {
    return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

set die [$block getDieArea]
set lef [open $final/$top.lef w]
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

# The kit has one set of extraction rules, so the SPEF of every corner holds
# the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $final/${top}_$corner.spef
}
