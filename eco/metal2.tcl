# Metal-only change 2 on the routed database of release 1.3

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage 12_base 0 1
read_modes

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $build/reports
set final $build/final
set top $::env(DESIGN_TOP)
set started [clock seconds]
set changes [open $reports/eco2_changes.txt w]
puts $changes "# Metal-only change 2: spares used, nets changed and wire added, written by eco/metal2.tcl"

# The change's nets are routed on these layers only.
set eco_layers [setting ECO_ROUTE_LAYERS M2-M3]
set eco_top_level [[[[ord::get_db] getTech] findLayer [lindex [split $eco_layers -] 1]] getRoutingLevel]

# queries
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

proc repeater {inst} {
    expr {[single_input $inst] && [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
        && ![string match spare_* [$inst getName]]}
}

# Nets of a port, through buffers and inverters
proc port_cone {name} {
    set nets [dict create]
    set front [list [[$::block findBTerm $name] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            dict set nets [$net getName] 1
            foreach iterm [eco::loads $net] {
                set inst [$iterm getInst]
                if {[repeater $inst]} {
                    lappend next [[eco::output_pin $inst] getNet]
                }
            }
        }
        set front $next
    }
    return $nets
}

# A reset synchronizer's output after the test mode's bypass, which is the
# domain's reset (active low): the first net forward of the second flop
# whose fan-in also holds the reset port, since in test mode the port drives
# the domain directly. Returns that net and its polarity (1 if it is the
# reset itself, 0 if its complement).
proc cone_reaches {net targets depth} {
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach item $front {
            if {[dict exists $targets [$item getName]]} {
                return 1
            }
            set source [eco::driver $item]
            if {$source eq "NULL" || [regexp {DFF|SDF|DHL|DLL} [[[$source getInst] getMaster] getName]]} {
                continue
            }
            foreach iterm [[$source getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return 0
}

proc reset_net {sync port} {
    set port_nets [port_cone $port]
    set flop [eco::register $sync.stable_n]
    # QN holds the complement of stable_n
    set front [list [list [eco::pin_net $flop QN] 0]]
    set seen [dict create]
    for {set step 0} {$step < 6} {incr step} {
        set next {}
        foreach entry $front {
            lassign $entry net polarity
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {$step > 0 && [cone_reaches $net $port_nets 4]} {
                return [list $net $polarity]
            }
            foreach iterm [eco::loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(INV|BUF|HB|AND|OR|NAND|NOR|AO|OA|AOI|OAI)[0-9x]} $master] || [string match spare_* [$inst getName]]} {
                    continue
                }
                lappend next [list [[eco::output_pin $inst] getNet] [expr {[inverting $master] ? !$polarity : $polarity}]]
            }
        }
        set front $next
    }
    error "eco: no test mode bypass found after $sync"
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
            set source [eco::driver $candidate]
            if {$polarity == $want && $source ne "NULL"} {
                set score [list [upper_wires $candidate] [eco::distance [$source getInst] $point]]
                if {$best eq "NULL" || [lindex $score 0] < [lindex $best_score 0]
                        || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
                    set best $candidate
                    set best_score $score
                }
            }
            foreach iterm [eco::loads $candidate] {
                set inst [$iterm getInst]
                if {[repeater $inst]} {
                    lappend next [list [[eco::output_pin $inst] getNet] [expr {[inverting [[$inst getMaster] getName]] ? !$polarity : $polarity}]]
                }
            }
        }
        set front $next
    }
    if {$best eq "NULL"} {
        error "eco: no copy of [$net getName] of polarity $want"
    }
    return $best
}

# A register's output of a polarity, from its only pin QN
proc register_copy {name point want} {
    nearest_copy [eco::pin_net [eco::register $name] QN] $point [expr {!$want}]
}

# edits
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

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    $wire getLength
}

set wire_before [dict create]
proc note_wire {net} {
    if {![dict exists $::wire_before [$net getName]]} {
        dict set ::wire_before [$net getName] [wire_length $net]
    }
}

# A free spare of a type near a point, wired to its inputs, driving a new
# net of the given name or, given one, an existing net
set eco_cells {}
proc gate {type function point inputs name {output NULL}} {
    set inst [eco::take_spare $type $point]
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
        note_wire $net
        reconnect $iterm $net
    }
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $::block $name]
    }
    reconnect [eco::output_pin $inst] $output
    lassign [eco::centre $inst] x y
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    lappend ::eco_cells [list [$inst getName] $cluster [[$inst getMaster] getName] $function [$output getName] \
        [format %.2f [expr {$x / double($::units)}]] [format %.2f [expr {$y / double($::units)}]]]
    return $output
}

global_route -start_incremental

# BIST fail bits: cleared in the drain instead of at the start
# The fail bits' hold term (reset released and no start) feeds every fail
# bit's next value and, inverted, the fail clock gate's enable. Its nets are
# routed on the layers above the change's, so they keep their pins: the
# enable takes the drain state in place of the hold term's complement, so
# that the gate is closed at the start, and each next value is masked in
# the drain.
set fail_gate [$block findInst u_bist.u_fail_gate.u_icg]
if {$fail_gate eq "NULL"} {
    error "eco: no fail clock gate u_bist.u_fail_gate.u_icg"
}
set enable_driver [[eco::driver [eco::pin_net $fail_gate ENA]] getInst]
set fail_flops {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend fail_flops [eco::register "u_bist.bist_fail\[$bit\]"]
}
set fail_logic [dict create]
foreach flop $fail_flops {
    dict set fail_logic [[eco::driver [eco::pin_net $flop D]] getInst] 1
}
set hold_net "NULL"
set enable_pin "NULL"
foreach iterm [$enable_driver getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set source [eco::driver [$iterm getNet]]
    if {$source eq "NULL" || ![string match INV* [[[$source getInst] getMaster] getName]]} {
        continue
    }
    set candidate [eco::pin_net [$source getInst] A]
    foreach load [eco::loads $candidate] {
        if {[dict exists $fail_logic [$load getInst]]} {
            set hold_net $candidate
            set enable_pin $iterm
        }
    }
}
if {$hold_net eq "NULL"} {
    error "eco: no hold term of the fail bits found"
}

# Every load of the hold term, through inverters, must be fail logic or the
# clock gate's enable, and every fail bit must read it.
set front [list $hold_net]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach load [eco::loads $net] {
            set inst [$load getInst]
            if {[string match INV* [[$inst getMaster] getName]]} {
                lappend next [[eco::output_pin $inst] getNet]
            } elseif {[dict exists $fail_logic $inst] || $inst eq $enable_driver} {
                dict set fail_logic $inst 2
            } else {
                error "eco: the fail bits' hold term [$hold_net getName] also reaches [$inst getName]"
            }
        }
    }
    set front $next
}
dict for {inst mark} $fail_logic {
    if {$mark != 2 && $inst ne $enable_driver} {
        error "eco: fail logic [$inst getName] does not read the hold term"
    }
}
puts "eco: fail bits' hold term [$hold_net getName], enable [[$enable_pin getInst] getName]/[[$enable_pin getMTerm] getName]"

# drain state decode among the sequencer's registers
set sequencer {}
foreach bit {0 1 2} {
    lappend sequencer [eco::register "u_bist.state\[$bit\]"]
}
set place [eco::centroid $sequencer]
set state {}
foreach bit {0 1 2} {
    lappend state [register_copy "u_bist.state\[$bit\]" $place 0]
}
set state_high [gate nand2 "state bits 1 and 2 not both zero" $place [lrange $state 1 2] eco2_state_high]
set no_clear [gate or2 "state is not DRAIN" $place [list $state_high [lindex $state 0]] eco2_not_drain]

# The decode's output reaches the fail logic through a spare buffer among
# the fail bits, since the decode's own gate over that distance and load
# breaks the slew limit.
set mask [gate buf "state is not DRAIN, for the fail bits" [eco::centroid $fail_flops] [list $no_clear] eco2_not_drain_fail]

set gate_place [eco::centre $enable_driver]
lassign [reset_net u_core_reset_sync core_rst_n] core_reset core_reset_polarity
set core_reset [nearest_copy $core_reset $gate_place $core_reset_polarity]
puts "eco: core reset [$core_reset getName], state complements [join [lmap net $state {$net getName}] {, }]"
set enable_term [gate nand2 "core reset or DRAIN" $gate_place [list $core_reset $mask] eco2_fail_enable]
reconnect $enable_pin $enable_term

# Each fail bit's next value is masked in the drain, by an AND2 or by a
# NAND2 and a NOR2 with its inputs joined, whichever stands nearer.
proc nearest_free {type point} {
    set best ""
    foreach inst [dict get [eco::spare_index] $type] {
        if {[eco::spare_free $inst]} {
            set distance [eco::distance $inst $point]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
    }
    return $best
}

foreach flop $fail_flops bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set point [eco::centre $flop]
    set next [eco::pin_net $flop D]
    note_wire $next
    set and_distance [nearest_free and2 $point]
    set nand_distance [nearest_free nand2 $point]
    if {$and_distance ne "" && ($nand_distance eq "" || $and_distance <= $nand_distance)} {
        set out [gate and2 "bist_fail\[$bit\] cleared in the drain" $point [list $next $mask] eco2_fail_next_$bit]
    } else {
        set masked [gate nand2 "bist_fail\[$bit\] next value, inverted" $point [list $next $mask] eco2_fail_masked_$bit]
        set beside [eco::centre [[eco::driver $masked] getInst]]
        set out [gate nor2 "bist_fail\[$bit\] cleared in the drain" $beside [list $masked $masked] eco2_fail_next_$bit]
    }
    reconnect [$flop findITerm D] $out
}

# ID register: the metal revision reads 1, so bit 0 of the read data is set
# on a read of address 0x000 (word 0) outside a register reset
set data [eco::register "u_csr.read_data\[0\]"]
set pending [eco::register u_csr.read_pending]
set place [eco::centroid [list $data $pending]]
set address {}
for {set bit 2} {$bit < 12} {incr bit} {
    lappend address [register_copy "u_csr.read_word\[$bit\]" $place 0]
}
set not_pending [register_copy u_csr.read_pending $place 0]
lassign [reset_net u_cfg_reset_sync cfg_rst_n] cfg_reset cfg_reset_polarity
set cfg_reset [nearest_copy $cfg_reset $place $cfg_reset_polarity]
puts "eco: register reset [$cfg_reset getName], read_pending complement [$not_pending getName]"
set pairs {}
foreach {low high} $address index {0 1 2 3 4} {
    lappend pairs [gate nand2 "read_word pair $index not zero" $place [list $low $high] eco2_id_word_pair_$index]
}
set quad0 [gate nor2 "read_word bits 2 to 5 zero" $place [lrange $pairs 0 1] eco2_id_word_low]
set quad1 [gate nor2 "read_word bits 6 to 9 zero" $place [lrange $pairs 2 3] eco2_id_word_high]
set last [gate nor2 "read_word bits 10 and 11 zero, read pending" $place [list [lindex $pairs 4] $not_pending] eco2_id_word_pending]
set word0 [gate nand2 "read_word not zero" $place [list $quad0 $quad1] eco2_id_word_not_zero]
set live [gate nand2 "no read pending or in reset" $place [list $last $cfg_reset] eco2_id_not_live]
set select [gate nor2 "ID read" $place [list $word0 $live] eco2_id_read]
set next [eco::pin_net $data D]
note_wire $next
set out [gate or2 "read_data\[0\] set on an ID read" [eco::centre $data] [list $next $select] eco2_read_data_next_0]
reconnect [$data findITerm D] $out

# routing of the touched nets only
foreach net [dict values $touched] {
    note_wire $net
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
# Every other net's wires are marked fixed for the router, which otherwise
# moves a neighbour onto M5 to clear its own spacing, and routed again after.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]
            && [$net getWireType] eq "ROUTED"} {
        $net setWireType FIXED
        lappend held $net
    }
}
lassign [split $signal_route_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco2_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
foreach net $held {
    $net setWireType ROUTED
}
puts "eco: [llength $held] nets held fixed through the route"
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
report_worst_slack -max -digits 1 > $reports/eco2_timing.rpt
report_worst_slack -min -digits 1 >> $reports/eco2_timing.rpt
foreach cell $eco_cells {
    report_checks -through [get_nets [lindex $cell 4]] -path_delay max -format end >> $reports/eco2_timing.rpt
}
puts "eco: [expr {[clock seconds] - $started}] s"
