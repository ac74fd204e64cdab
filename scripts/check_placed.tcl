# Placed design against the floorplan: outline, utilization, notch, halos, pins, macros, layers, chains

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# A test case edits the design here, to show that the check rejects it.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set faults {}
array set fault_kinds {}

# Faults of one kind after the tenth are counted, not printed.
proc fault {text {kind ""}} {
    lappend ::faults $text
    if {$kind eq ""} {
        set kind $text
    }
    if {[incr ::fault_kinds($kind)] <= 10} {
        puts "FAIL $text"
    }
}
proc microns {value} {
    format %.3f [expr {$value / double($::units)}]
}
proc in_notch {x0 y0 x1 y1} {
    expr {$x1 > $::notch_x * $::units && $y1 > $::notch_y * $::units}
}

# utilization of the L
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fillers and decaps only fill the gaps that the placement left.
    if {[$master getName] in $fill_cells || [$master getName] in $decap_cells} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" \
    $utilization $cell_area $macro_area $l_area]
if {$utilization > $utilization_max} {
    fault [format "utilization %.1f%% is over %.1f%%" $utilization $utilization_max]
}

# outline as frozen
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($units)}]
set height [expr {([$die yMax] - [$die yMin]) / double($units)}]
puts [format "outline %.3f x %.3f um" $width $height]
if {abs($width - $frozen_die_width) > 0.001 || abs($height - $frozen_die_height) > 0.001} {
    fault [format "outline %.3f x %.3f um is not the frozen %.3f x %.3f um" \
        $width $height $frozen_die_width $frozen_die_height]
}

# notch empty
# Global placement spreads cells by density, and some drift over the
# notch's blockage until legalization moves them onto the L's rows. Cells
# are therefore held to the notch only once they are legalized, and counted
# before that.
set legalized [setting CHECK_LEGALIZED 1]
set notch_cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr notch_cells
        if {$legalized} {
            fault "cell [$inst getName] lies in the notch" "cell in the notch"
        }
    }
}
if {!$legalized} {
    puts "cells over the notch before legalization: $notch_cells"
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fault "row [$row getName] reaches into the notch" "row in the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[in_notch [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                fault "supply wire of [$net getName] on [[$sbox getTechLayer] getName] lies in the notch"
                break
            }
        }
    }
}

# keep-outs: the notch blockage and obstructions, and the macro halos
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $notch_x * $units && [$box yMin] <= $notch_y * $units
            && [$box xMax] >= $die_width * $units && [$box yMax] >= $die_height * $units} {
        set blocked 1
    }
}
if {!$blocked} {
    fault "no placement blockage covers the notch"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x * $units && [$box yMin] <= $notch_y * $units
            && [$box xMax] >= $die_width * $units && [$box yMax] >= $die_height * $units} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} {
        fault "no routing obstruction covers the notch on $layer"
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# Rows are cut around every macro. Global placement still spreads cells over
# the halos, so cells are held to them only once they are legalized.
set halo [expr {round($macro_halo * $units) - 1}]
proc in_halo {box} {
    foreach macro $::macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $::halo && [$box xMin] < [$keep xMax] + $::halo
                && [$box yMax] > [$keep yMin] - $::halo && [$box yMin] < [$keep yMax] + $::halo} {
            return [$macro getName]
        }
    }
    return ""
}
foreach row [$block getRows] {
    set macro [in_halo [$row getBBox]]
    if {$macro ne ""} {
        fault "row [$row getName] reaches into the halo of $macro" "row in a halo"
    }
}
foreach inst [$block getInsts] {
    if {!$legalized || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set macro [in_halo [$inst getBBox]]
    if {$macro ne ""} {
        fault "cell [$inst getName] lies within the halo of $macro" "cell in a halo"
    }
}

# macros: orientation, status, tile and overlap
set tile_width [expr {$die_width / 4.0}]
foreach macro $macros {
    set name [$macro getName]
    set master [[$macro getMaster] getName]
    set numbers [regexp -all -inline {[0-9]+} $name]
    set box [$macro getBBox]
    if {$master eq "fakeregfile_128x64"} {
        set wanted [expr {[lindex $numbers 1] == 0 ? "MY" : "R0"}]
    } else {
        set wanted R0
    }
    if {[$macro getOrient] ne $wanted} {
        fault "macro $name is [$macro getOrient], not $wanted"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    set tile_x0 [expr {[lindex $numbers 0] * $tile_width * $units}]
    set tile_x1 [expr {$tile_x0 + $tile_width * $units}]
    if {[$box xMin] < $tile_x0 || [$box xMax] > $tile_x1 || [$box yMax] > $notch_y * $units} {
        fault "macro $name lies outside the south strip of bank [lindex $numbers 0]"
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_width * $units || [$box yMax] > $die_height * $units} {
        fault "macro $name lies outside the die"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax]
                && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
            fault "macro $name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 12} {
    fault "found [llength $macros] macros, not 12"
}

# pins by edge, from the port's prefix
proc pin_edge {name} {
    switch -glob $name {
        rx_* {return west}
        mem_* {return south}
        default {return north}
    }
}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        fault "port $name has no pin"
        continue
    }
    foreach pin $pins {
        set box [$pin getBBox]
        set layer [[lindex [[lindex [$pin getBoxes] 0] getTechLayer]] getName]
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
            fault "port $name has its pin on $layer"
        }
        set edge [pin_edge $name]
        switch $edge {
            west {set good [expr {[$box xMin] == 0}]}
            south {set good [expr {[$box yMin] == 0}]}
            north {set good [expr {[$box yMax] == $die_height * $units && [$box xMax] <= $notch_x * $units}]}
        }
        if {!$good} {
            fault "port $name is not on the $edge edge (pin at [microns [$box xMin]] [microns [$box yMin]])" "pin off its edge"
        }
        if {[string match *_clk $name] && abs(([$box xMin] + [$box xMax]) / 2.0 / $units - $clock_pin_x) > 5.0} {
            fault "clock port $name is not within 5 um of x = $clock_pin_x um"
        }
    }
}

# routing layers: signals on M1 to M7, M8 and M9 for supplies alone
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply} {
        continue
    }
    foreach swire [$net getSWires] {
        fault "signal net [$net getName] has special wiring"
        break
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set on_supply_layer 0
    set in_notch 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {!$on_supply_layer && $layer ne "NULL" && [$layer getName] in $supply_only_layers} {
            fault "signal net [$net getName] is routed on [$layer getName]"
            set on_supply_layer 1
        }
        if {!$in_notch && $opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            if {[in_notch $x $y $x $y]} {
                fault "wire of [$net getName] reaches into the notch" "wire in the notch"
                set in_notch 1
            }
        }
    }
}

# scan chains
# A chain runs from scan_in[c] through SI and QN of each scan flop, and may
# pass buffers, inverters and lockup latches on the way, up to scan_out[c].
# Its length counts the scan flops alone. Spare flops stay off the chains.
proc chain_step {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend nets [[$inst findITerm Q] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set stitched [setting SCAN_STITCHED 0]
if {!$stitched} {
    puts "scan chains: not yet stitched"
} else {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            incr scan_flops
        }
    }
    set lengths {}
    set chained 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        set length 0
        set last ""
        set end ""
        while {$net ne "NULL" && $length <= $scan_flops} {
            set steps [chain_step $net]
            if {[llength $steps] != 1} {
                if {[llength $steps] > 1} {
                    fault "scan chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]" "chain forks"
                }
                break
            }
            lassign [lindex $steps 0] kind object
            if {$kind eq "port"} {
                set end $object
                break
            }
            set last $object
            incr length
            set net [[$object findITerm QN] getNet]
        }
        lappend lengths $length
        incr chained $length
        if {$end ne "scan_out\[$chain\]"} {
            fault "scan chain $chain does not reach scan_out\[$chain\]" "chain without its output"
        } elseif {$last ne "" && [regexp {\.meta(_n)?[^a-zA-Z0-9_]} [$last getName]]} {
            fault "scan chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    puts "scan chains: lengths $lengths"
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$shortest == 0} {
        fault "a scan chain is empty or not traced"
    }
    if {$longest - $shortest > 1} {
        fault "scan chains differ in length by [expr {$longest - $shortest}]"
    }
    if {$chained != $scan_flops} {
        fault "the chains hold $chained of $scan_flops scan flops"
    }
}

# spare cells
# Every cluster holds the whole mix, every input of a spare is on its
# cluster's tie net, and every placed logic cell lies within the reach of a
# cluster's centre (the mean of its cells' centres) in Manhattan distance.
# Spares join the design in detailed placement, so a global placement has
# none to check.
if {[setting CHECK_SPARES $legalized]} {
    set spare_mix {}
    foreach {type master count} $spare_cells {
        dict set spare_mix $type [list $master $count]
    }
    set gate_mix {}
    foreach {type master count} $spare_gate_cells {
        dict set gate_mix $type [list $master $count]
    }
    dict set spare_mix tielo [list $spare_tie_cell $spare_tie_count]

    set clusters {}
    set spare_counts {}
    set spare_used {}
    set spare_free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster type]} {
            fault "spare $name is not named spare_<cluster>_<type>_<n>"
            continue
        }
        set wanted [expr {[dict exists $spare_mix $type] ? [lindex [dict get $spare_mix $type] 0]
            : [dict exists $gate_mix $type] ? [lindex [dict get $gate_mix $type] 0] : ""}]
        if {$master ne $wanted} {
            fault "spare $name is a $master, not a spare $type" "spare of the wrong cell"
        }
        dict incr spare_counts $type

        # A spare that an ECO has connected drives logic; a free one has
        # every input on a tie cell and its output open.
        set used 0
        set untied {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $type ne "tielo" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                set used 1
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set tied 0
            if {$net ne "NULL"} {
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq $spare_tie_cell} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend untied [[$iterm getMTerm] getName]
            }
        }
        if {$used} {
            dict incr spare_used $type
        } elseif {[llength $untied]} {
            fault "spare $name has [join $untied {, }] not tied low" "spare input not tied"
        } else {
            dict incr spare_free $type
        }
        set box [$inst getBBox]
        dict lappend clusters $cluster [list $type [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $used]
    }

    set gated 0
    set centres {}
    dict for {cluster members} $clusters {
        set types {}
        set sum_x 0.0
        set sum_y 0.0
        set free 0
        foreach member $members {
            lassign $member type x y used
            dict incr types $type
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {!$used && $type ne "tielo"} {
                incr free
            }
        }
        # Only a cluster with a free gate or flop left counts for the reach.
        if {$free} {
            lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
        set mix $spare_mix
        if {[dict exists $types [lindex [dict keys $gate_mix] 0]]} {
            set mix [dict merge $mix $gate_mix]
            incr gated
        }
        dict for {type entry} $mix {
            set count [expr {[dict exists $types $type] ? [dict get $types $type] : 0}]
            if {$count != [lindex $entry 1]} {
                fault "spare cluster $cluster holds $count of [lindex $entry 1] $type" "spare cluster incomplete"
            }
        }
    }
    set cluster_count [dict size $clusters]
    set summary {}
    foreach type [lsort [dict keys $spare_counts]] {
        lappend summary "$type [dict get $spare_counts $type]"
    }
    puts "spare cells: $cluster_count clusters, $gated with clock gates; [join $summary {, }]"
    set summary {}
    foreach type [lsort [dict keys $spare_counts]] {
        if {$type eq "tielo"} {
            continue
        }
        set used [expr {[dict exists $spare_used $type] ? [dict get $spare_used $type] : 0}]
        set free [expr {[dict exists $spare_free $type] ? [dict get $spare_free $type] : 0}]
        lappend summary "$type $used used, $free free"
    }
    puts "spare cells: [join $summary {; }]"
    puts "spare cells: [llength $centres] of $cluster_count clusters hold free cells"
    if {$cluster_count < $spare_min_clusters} {
        fault "spare cells form $cluster_count clusters, fewer than $spare_min_clusters"
    }
    if {$gated < $cluster_count / 2} {
        fault "only $gated of $cluster_count spare clusters hold a clock gate"
    }

    set farthest 0.0
    set farthest_cell ""
    if {$cluster_count && ![llength $centres]} {
        fault "no spare cluster holds a free cell"
    }
    if {[llength $centres]} {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]
                    || [$master getName] eq $tap_cell || [$master getName] in $fill_cells
                    || [$master getName] in $decap_cells} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set nearest ""
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_cell [$inst getName]
            }
        }
        set farthest [expr {$farthest / $units}]
        puts [format "spare cells: farthest logic cell %.1f um from a cluster with free cells (%s), reach %.1f um" $farthest $farthest_cell $spare_reach]
        if {$farthest > $spare_reach} {
            fault [format "logic cell %s lies %.1f um from the nearest spare cluster with free cells, beyond %.1f um" \
                $farthest_cell $farthest $spare_reach]
        }
    }
} else {
    puts "spare cells: not checked before detailed placement, which inserts them"
}

if {[llength $faults]} {
    foreach kind [lsort [array names fault_kinds]] {
        if {$fault_kinds($kind) > 10} {
            puts "FAIL [expr {$fault_kinds($kind) - 10}] more of: $kind"
        }
    }
    puts "placed design check: FAIL ([llength $faults] faults)"
    exit 1
}
puts "placed design check: PASS"
