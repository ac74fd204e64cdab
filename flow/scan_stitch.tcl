# Scan chain stitching, shared by the first stitch and the stitch after the tree

# A buffer or inverter: one signal input and one output, no state.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# clock tree of a flop
# A flop belongs to the tree whose root its clock pin reaches back through
# buffers, inverters and clock gates: the first other cell (a clock
# multiplexer) or a clock port.
proc clock_tree {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_inst $net]
        if {$driver eq ""} {
            return none
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set iterm [$driver findITerm CLK]
        } elseif {[is_repeater $driver]} {
            set iterm [input_iterm $driver]
        } else {
            return [$driver getName]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return none
        }
        set net [$iterm getNet]
    }
    return none
}

# Spare flops keep their scan inputs tied and stay off the chains.
proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The first stage of a synchronizer must never drive a chain's end, or it
# would feed a port and another flop besides its second stage.
proc sync_first {inst} {
    regexp {\.meta(_n)?[^a-zA-Z0-9_]} [$inst getName]
}

# Sixteen chains whose lengths differ by at most one, cut from one ordered
# list of {tree flop} links. A chain that would end on a synchronizer's
# first stage ends one flop earlier, swapped with its neighbour.
proc split_chains {order chain_count} {
    set total [llength $order]
    set shortest [expr {$total / $chain_count}]
    set longer [expr {$total % $chain_count}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$shortest + ($chain < $longer ? 1 : 0)}]
        set links [lrange $order $start [expr {$start + $length - 1}]]
        set last [expr {[llength $links] - 1}]
        for {set index $last} {$index > 0 && [sync_first [lindex $links $index 1]]} {incr index -1} {}
        if {$index != $last} {
            set end [lindex $links $last]
            lset links $last [lindex $links $index]
            lset links $index $end
        }
        lappend chains $links
        incr start $length
    }
    return $chains
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Links each chain from its head net to its tail, a scan_out port or the
# input of that port's buffer. A lockup latch, open while the launching clock
# is low, holds the bit for half a cycle where the chain changes tree, so
# that the later tree cannot race it. It is placed at the launching flop,
# whose leaf net clocks it, to keep that clock wire short.
proc stitch_chains {chains heads tails report_file} {
    set block [ord::get_db_block]
    set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set report [open $report_file w]
    set lockups 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set net [lindex $heads $chain]
        set previous_tree ""
        set previous ""
        set position 0
        foreach link [lindex $chains $chain] {
            lassign $link tree flop
            if {$previous_tree ne "" && $tree ne $previous_tree} {
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                $latch setLocation {*}[$previous getLocation]
                $latch setPlacementStatus PLACED
                set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
                [$latch findITerm Q] connect $net
                puts $report "$chain lockup [$latch getName]"
                incr lockups
            }
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            puts $report "$chain $position [$flop getName]"
            set net [output_net $flop QN scan_chain_${chain}_$position]
            set previous_tree $tree
            set previous $flop
            incr position
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $net
        puts "scan chains: chain $chain holds $position flops"
    }
    close $report
    puts "scan chains: $lockups lockup latches"
}
