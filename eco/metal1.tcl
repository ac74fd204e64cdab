# Metal-only change 1 on the routed database of release 1.1

source [file join [file dirname [info script]] .. flow common.tcl]
load_stage 12_base 0 1
read_modes

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $build/reports
set final $build/final
set top $::env(DESIGN_TOP)
set started [clock seconds]
set changes [open $reports/eco1_changes.txt w]
puts $changes "# Metal-only change 1: spares used, nets changed and wire added, written by eco/metal1.tcl"

# The change's nets are routed on these layers only.
set eco_layers [setting ECO_ROUTE_LAYERS M2-M3]
set eco_top_level [[[[ord::get_db] getTech] findLayer [lindex [split $eco_layers -] 1]] getRoutingLevel]

# queries
# Logic is found by register name and by the driver of a net, never by
# place, so that the script follows the netlist of the database it reads.
# A register by its RTL name, which synthesis follows with a '$' and the
# flop's kind; the database escapes the brackets of its name.
proc register {name} {
    set found {}
    set prefix "$name\$"
    foreach inst [$::block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string equal -length [string length $prefix] $prefix $plain]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc inverting {master} {
    regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} $master
}

proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    expr {$inputs == 1}
}

# The net of a port, and the net that its input buffer drives
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    set buffers [loads $net]
    if {[llength $buffers] == 1} {
        set inst [[lindex $buffers 0] getInst]
        if {[single_input $inst] && ![inverting [[$inst getMaster] getName]]} {
            return [[driver_of_inst $inst] getNet]
        }
    }
    return $net
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] drives nothing"
}

# Nets of the port test_mode, through buffers and inverters
proc port_cone {name} {
    set nets [dict create]
    set front [list [[$::block findBTerm $name] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            dict set nets [$net getName] 1
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[single_input $inst] && [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[driver_of_inst $inst] getNet]
                }
            }
        }
        set front $next
    }
    return $nets
}

# A reset synchronizer's output: from its second flop, through buffers and
# inverters, to the test mode's bypass, whose output is the domain's reset
# (active low). Returns that net and its polarity (1 if it is the reset
# itself, 0 if its complement).
proc reset_net {sync} {
    set test_nets [port_cone test_mode]
    set flop [register $sync.stable_n]
    # QN holds the complement of stable_n
    set net [pin_net $flop QN]
    set polarity 0
    for {set step 0} {$step < 8} {incr step} {
        set next ""
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[single_input $inst] && [regexp {^(INV|BUF|HB)} $master]} {
                if {$next eq ""} {
                    set next [list [[driver_of_inst $inst] getNet] [expr {[inverting $master] ? !$polarity : $polarity}] 0]
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $test_nets [[$other getNet] getName]]} {
                    set out [[driver_of_inst $inst] getNet]
                    return [list $out [expr {[inverting $master] ? !$polarity : $polarity}]]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        lassign $next net polarity
    }
    error "eco: no test mode bypass found after $sync"
}

# A net of the opposite polarity: an inverter that the net already drives
proc complement {net} {
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]]} {
            return [[driver_of_inst $inst] getNet]
        }
    }
    return "NULL"
}

# Wire shapes of a net above the change's top layer, which the router takes
# away when it routes the net anew on the change's layers
proc upper_wires {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set count 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $::eco_top_level} {
            incr count
        }
    }
    return $count
}

# Of the copies of a signal that buffers and inverters make, the one of the
# wanted polarity (1 the signal itself, 0 its complement) with the fewest
# wires above the change's layers, and then with its driver nearest to a
# point, since the router routes anew every net that gains a pin
proc nearest_copy {net point want} {
    lassign $point px py
    set best "NULL"
    set best_score {}
    set seen [dict create]
    set front [list [list $net 1]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry candidate polarity
            if {[dict exists $seen [$candidate getName]]} {
                continue
            }
            dict set seen [$candidate getName] 1
            set source [driver $candidate]
            if {$polarity == $want && $source ne "NULL"} {
                lassign [centre [$source getInst]] x y
                set score [list [upper_wires $candidate] [expr {abs($x - $px) + abs($y - $py)}]]
                if {$best eq "NULL" || [lindex $score 0] < [lindex $best_score 0]
                        || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
                    set best $candidate
                    set best_score $score
                }
            }
            foreach iterm [loads $candidate] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[single_input $inst] && [regexp {^(INV|BUF|HB)} $master] && ![string match spare_* [$inst getName]]} {
                    lappend next [list [[driver_of_inst $inst] getNet] [expr {[inverting $master] ? !$polarity : $polarity}]]
                }
            }
        }
        set front $next
    }
    return $best
}

# spares
# A spare is free while every input is on its cluster's tie net and its
# output drives nothing. The nearest free spare of a type to a point is
# taken, by its place in the database.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
            return 0
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc take_spare {type point} {
    lassign $point px py
    set best "NULL"
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_(\[0-9\]+)_${type}_\[0-9\]+$" [$inst getName]] || ![spare_free $inst]} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare $type"
    }
    return $best
}

# Nets that lose a pin, and new nets, are routed anew. Nets that only gain
# a pin keep their wires, and the router adds the branch to the new pin.
set touched [dict create]
set rerouted [dict create]
proc touch {net {lost 0}} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
        if {$lost || [$net getWire] eq "NULL"} {
            dict set ::rerouted [$net getName] $net
        }
    }
}

# Connect a pin, from its tie net or its old net to a new one
proc reconnect {iterm net} {
    set old [$iterm getNet]
    touch $old 1
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set eco_cells {}
proc gate {type function point inputs name} {
    set inst [take_spare $type $point]
    $inst setDoNotTouch 0
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != [llength $inputs]} {
        error "eco: [$inst getName] has [llength $pins] inputs, not [llength $inputs]"
    }
    foreach iterm $pins net $inputs {
        reconnect $iterm $net
    }
    set out [odb::dbNet_create $::block $name]
    reconnect [driver_of_inst $inst] $out
    lassign [centre $inst] x y
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    lappend ::eco_cells [list [$inst getName] $cluster [[$inst getMaster] getName] $function $name \
        [format %.2f [expr {$x / double($::units)}]] [format %.2f [expr {$y / double($::units)}]]]
    return $out
}

# Put a gate between a register's D pin and the logic that drives it
proc splice {flop out} {
    reconnect [$flop findITerm D] $out
}

set wire_before [dict create]
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    $wire getLength
}

global_route -start_incremental

# test port: a reset with tp_sel high leaves the frame counter at 31
set counter {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend counter [register "u_tport.edge_count\[$bit\]"]
}
set place [centroid $counter]
lassign [reset_net u_tp_reset_sync] tp_reset tp_reset_polarity
set tp_in_reset [nearest_copy $tp_reset $place [expr {!$tp_reset_polarity}]]
set tp_select [nearest_copy [[$block findBTerm tp_sel] getNet] $place 1]
puts "eco: test port reset [$tp_reset getName] (active low: $tp_reset_polarity), in reset [expr {$tp_in_reset eq {NULL} ? {none} : [$tp_in_reset getName]}], tp_sel [$tp_select getName]"
if {$tp_in_reset eq "NULL"} {
    set tp_in_reset [gate inv "test port in reset" $place [list $tp_reset] eco1_tport_in_reset]
}
set hold_high [gate and2 "reset with tp_sel high" $place [list $tp_select $tp_in_reset] eco1_tport_reset_select]
for {set bit 0} {$bit < 5} {incr bit} {
    set flop [lindex $counter $bit]
    set next [pin_net $flop D]
    dict set wire_before [$next getName] [wire_length $next]
    set out [gate or2 "edge_count\[$bit\] set in reset" [centre $flop] [list $next $hold_high] eco1_edge_count_next_$bit]
    splice $flop $out
}

# ID register: the metal revision reads 1, so bit 0 of the read data is set
# on a read of address 0x000 (word 0) outside a register reset
set data [register "u_csr.read_data\[0\]"]
set pending [register u_csr.read_pending]
set place [centroid [list $data $pending]]
set address {}
for {set bit 2} {$bit < 12} {incr bit} {
    lappend address [nearest_copy [pin_net [register "u_csr.read_word\[$bit\]"] QN] $place 1]
}
set not_pending [nearest_copy [pin_net $pending QN] $place 1]
lassign [reset_net u_cfg_reset_sync] cfg_reset cfg_reset_polarity
set cfg_reset [nearest_copy $cfg_reset $place $cfg_reset_polarity]
if {$cfg_reset eq "NULL"} {
    error "eco: no copy of the register reset of the right polarity"
}
puts "eco: register reset [$cfg_reset getName], read_pending QN [$not_pending getName]"
set pairs {}
foreach {low high} $address index {0 1 2 3 4} {
    lappend pairs [gate nand2 "read_word pair $index not zero" $place [list $low $high] eco1_id_word_pair_$index]
}
set quad0 [gate nor2 "read_word bits 2 to 5 zero" $place [lrange $pairs 0 1] eco1_id_word_low]
set quad1 [gate nor2 "read_word bits 6 to 9 zero" $place [lrange $pairs 2 3] eco1_id_word_high]
set last [gate nor2 "read_word bits 10 and 11 zero, read pending" $place [list [lindex $pairs 4] $not_pending] eco1_id_word_pending]
set word0 [gate nand2 "read_word not zero" $place [list $quad0 $quad1] eco1_id_word_not_zero]
set live [gate nand2 "no read pending or in reset" $place [list $last $cfg_reset] eco1_id_not_live]
set select [gate nor2 "ID read" $place [list $word0 $live] eco1_id_read]
set next [pin_net $data D]
dict set wire_before [$next getName] [wire_length $next]
set out [gate or2 "read_data\[0\] set on an ID read" [centre $data] [list $next $select] eco1_read_data_next_0]
splice $data $out

# routing of the touched nets only
foreach net [dict values $touched] {
    if {![dict exists $wire_before [$net getName]]} {
        dict set wire_before [$net getName] [wire_length $net]
    }
}
foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $eco_cells] spares used, [dict size $rerouted] nets routed anew, [dict size $touched] touched"
source $::env(ECO_ROUTE_HOOK)
keep_net_layers [dict keys $touched] $eco_layers
global_route -end_incremental

# The router takes the layers of the whole design, or it would route every
# net again below the change's top layer; the touched nets keep to the
# change's layers through their global routes.
lassign [split $signal_route_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco1_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# record of the change
puts $changes "\nspare\tcluster\tcell\tfunction\toutput\tx_um\ty_um"
foreach cell $eco_cells {
    puts $changes [join $cell \t]
}
puts $changes "\nnet\twire_before_um\twire_after_um"
set added 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set before [expr {[dict get $wire_before $name] / double($units)}]
    set after [expr {[wire_length $net] / double($units)}]
    set added [expr {$added + $after - $before}]
    puts $changes [format "%s\t%.2f\t%.2f" $name $before $after]
}
puts $changes [format "\nwire added: %.1f um on %d nets" $added [dict size $touched]]
close $changes
puts [format "eco: wire added %.1f um on %d nets" $added [dict size $touched]]

# database and hand-off views
save_stage 12_final
file mkdir $final
file copy -force $build/12_final.def $final/$top.def
file copy -force $build/12_final.odb $final/$top.odb
write_verilog -remove_cells [concat $fill_cells $decap_cells [list $tap_cell]] $final/$top.v
file copy -force $build/reports/scan_chains.txt $final/${top}_scan_chains.txt
set abstract_file $final/$top.lef
source [file join [file dirname [info script]] abstract.tcl]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $final/${top}_$corner.spef
}
read_spef $final/${top}_slow.spef
report_worst_slack -max -digits 1 > $reports/eco1_timing.rpt
report_worst_slack -min -digits 1 >> $reports/eco1_timing.rpt
foreach name [concat [lmap cell $eco_cells {lindex $cell 4}]] {
    report_checks -through [get_nets $name] -path_delay max -format end >> $reports/eco1_timing.rpt
}
puts "eco: [expr {[clock seconds] - $started}] s"
