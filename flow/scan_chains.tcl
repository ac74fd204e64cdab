# Scan chains stitched by placement, with lockup latches between clock trees

source [file join [file dirname [info script]] common.tcl]
load_stage 5_global_place 0

set db [ord::get_db]
set block [ord::get_db_block]

# clock tree of each flop
# A flop belongs to the tree whose root its clock pin reaches back through
# clock gates and buffers: the core or cfg clock mux, or the scan_clk port.
proc clock_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        if {[string match u_core_clock_mux* $name]} {
            return core
        }
        if {[string match u_cfg_clock_mux* $name]} {
            return cfg
        }
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return none
        }
        set net [$iterm getNet]
    }
    return none
}

# The first stage of a synchronizer must never drive a chain's end, or it
# would feed a port and another flop besides its second stage.
proc sync_first {inst} {
    regexp {\.meta(_n)?[^a-zA-Z0-9_]} [$inst getName]
}

set flops {scan_clk {} cfg {} core {}}
set band [expr {40 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set tree [clock_tree [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $tree]} {
        error "scan chains: flop [$inst getName] has no known clock tree ($tree)"
    }
    # Flops are ordered in bands of 40 rows, west to east and back again,
    # so that each chain link is short.
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $tree [list $row $along $inst]
}

set order {}
dict for {tree members} $flops {
    puts "scan chains: [llength $members] flops on the $tree tree"
    set members [lsort -integer -index 0 [lsort -real -index 1 $members]]
    foreach member $members {
        lappend order [list $tree [lindex $member 2]]
    }
}

# Sixteen chains whose lengths differ by at most one.
set chain_count 16
set total [llength $order]
set shortest [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$shortest + ($chain < $longer ? 1 : 0)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# A chain that would end on a synchronizer's first stage ends one flop
# earlier, swapped with its neighbour.
proc move_sync_off_end {links} {
    set last [expr {[llength $links] - 1}]
    for {set index $last} {$index > 0 && [sync_first [lindex $links $index 1]]} {incr index -1} {}
    if {$index != $last} {
        set end [lindex $links $last]
        lset links $last [lindex $links $index]
        lset links $index $end
    }
    return $links
}

# dead drivers of the old scan outputs
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead $input
    }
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

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set links [move_sync_off_end [lindex $chains $chain]]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_tree ""
    set previous ""
    set position 0
    foreach link $links {
        lassign $link tree flop
        # A lockup latch, open while the launching clock is low, holds the
        # bit for half a cycle, so that the later tree cannot race it.
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            $latch setLocation {*}[$flop getLocation]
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
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
        remove_dead $old
    }
    $port connect $net
    puts "scan chains: chain $chain holds $position flops"
}
close $report
puts "scan chains: $lockups lockup latches"

save_stage 6_scan_chains
