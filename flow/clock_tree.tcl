# Clock trees, then timing and hold repair on the built trees

source [file join [file dirname [info script]] common.tcl]
load_stage 7_detail_place 1 1

set block [ord::get_db_block]

# macros off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of their registers, which costs hold buffers on every macro
# input. They are taken off now and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend macro_clocks [list $iterm $net]
                $iterm disconnect
            }
        }
    }
}

# Flops on each macro's clock net, as candidate leaves for it later.
set macro_neighbours {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    set flops {}
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
            lappend flops [$load getInst]
        }
    }
    dict set macro_neighbours $iterm $flops
}

# trees
# The target at the sinks is 15 ps under the constraints' clock-path limit,
# which binds at SS, to leave room for the route.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance

# macros onto the register tree
# Each macro gets a clock buffer of its own beside its pins, fed from the
# net that drives the leaf buffer of the nearest flop that shared its clock
# before the tree. Hung straight on that leaf, the two clock pins (25 fF
# each) slowed the leaf, clocked the macro late and cost hold buffers on
# every macro input.
set macro_buffers {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    set macro [$iterm getInst]
    if {[dict exists $macro_buffers [$macro getName]]} {
        $iterm connect [dict get $macro_buffers [$macro getName]]
        continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set best ""
    set best_distance 0
    foreach flop [dict get $macro_neighbours $iterm] {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no register shares the clock of [$macro getName]"
    }
    set leaf_net [[$best findITerm CLK] getNet]
    set leaf ""
    foreach pin [$leaf_net getITerms] {
        if {[$pin isOutputSignal]} {
            set leaf [$pin getInst]
        }
    }
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
        error "clock tree: the leaf of [$best getName] is no buffer"
    }
    set feed [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clock_macro_[llength [dict keys $macro_buffers]]]
    set macro_net [odb::dbNet_create $block [$buffer getName]_clock]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers [$macro getName] $macro_net
}

# clock multiplexers and gates
# The multiplexers' AO22 and the kit's clock gates are weak drivers, and the
# tree builder can hang the top of a tree straight on them (the cfg_clk
# multiplexer drove two tree buffers and a gate, 66 ps at SS). Each of them
# now drives one strong buffer beside its output, unless it already drives a
# single buffer of the tree. A gate whose output still exceeds the tree's
# slew target at SS is then sized up.
proc drives_one_buffer {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads [[$pin getInst] getMaster]
        }
    }
    expr {[llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]]}
}

proc buffer_clock_output {inst output} {
    set block [ord::get_db_block]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [drives_one_buffer $net]} {
        return
    }
    set name clock_driver_[llength $::clock_drivers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_driver_buffer] $name]
    set driven [odb::dbNet_create $block ${name}_net]
    $driven setSigType CLOCK
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            $pin disconnect
            $pin connect $driven
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::clock_drivers "[$inst getName] -> $name"
}

set clock_drivers {}
set clock_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match $clock_gate_cells $master]} {
        lappend clock_gates $inst
        buffer_clock_output $inst GCLK
    } elseif {[string match *clock_mux.u_mux [$inst getName]]} {
        buffer_clock_output $inst Y
    }
}
puts "clock drivers: [llength $clock_drivers] buffers after clock multiplexers and gates"
foreach entry $clock_drivers {
    puts "  $entry"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized 0
foreach inst $clock_gates {
    set output [get_pins [$inst getName]/GCLK]
    foreach size $clock_gate_sizes {
        set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
        if {$slew <= $clock_max_slew} {
            break
        }
        set current [[$inst getMaster] getName]
        if {[lsearch $clock_gate_sizes $current] >= [lsearch $clock_gate_sizes $size]} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $size]
        incr resized
        estimate_parasitics -placement
    }
}
puts "clock gates: [llength $clock_gates], $resized size steps taken"

# cfg_clk against core_clk
# The descriptor and status paths between the two clocks are timed, and
# cfg_clk's small tree reaches its registers about 90 ps before core_clk's.
# Clock buffers go between the cfg_clk root buffer and its test multiplexer,
# so that only the functional clock is delayed, until the mean arrivals at
# the registers are within half a buffer of the target gap.
proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![string match *DF* [get_property $cell ref_name]] || [string match spare_* [get_name $cell]]} {
            continue
        }
        if {[get_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

set_propagated_clock [all_clocks]
set cfg_mux_input [[$block findInst u_cfg_clock_mux.u_mux] findITerm A1]
set balance_master [[ord::get_db] findMaster $clock_balance_buffer]
set last_gap ""
for {set stage 0} {$stage < $clock_balance_stages} {incr stage} {
    estimate_parasitics -placement
    set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival cfg_clk]}]
    puts [format "clock balance: cfg_clk %.1f ps ahead of core_clk after %d buffers" $gap $stage]
    if {$gap - $clock_balance_target < $clock_balance_step / 2.0} {
        # An overshoot is taken back when the gap before it was nearer the
        # target.
        if {$last_gap ne "" && abs($last_gap - $clock_balance_target) < abs($gap - $clock_balance_target)} {
            $cfg_mux_input disconnect
            $cfg_mux_input connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delayed
            puts [format "clock balance: last buffer taken back, cfg_clk %.1f ps ahead" $last_gap]
        }
        break
    }
    set last_gap $gap
    set feed [$cfg_mux_input getNet]
    set buffer [odb::dbInst_create $block $balance_master clock_balance_cfg_$stage]
    set delayed [odb::dbNet_create $block clock_balance_cfg_${stage}_net]
    $delayed setSigType CLOCK
    $cfg_mux_input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    $cfg_mux_input connect $delayed
    lassign [[$cfg_mux_input getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
detailed_placement

# scan chains on the built trees
# Stitched by location before the tree, half the hops joined flops of two
# leaf buffers, and each one whose capturing leaf was clocked later took a
# hold cell. Each hop now joins flops of one leaf net wherever it can.
source [file join [file dirname [info script]] scan_restitch.tcl]

# constraints on the built trees
# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again.
read_modes

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
set reports $build/reports
source [file join [file dirname [info script]] hold_slacks.tcl]
write_hold_slacks $reports/8_hold_slacks.txt 100
report_worst_slack -max -digits 1 > $reports/8_setup_slack.rpt
report_tns -digits 1 >> $reports/8_setup_slack.rpt
report_worst_slack -min -digits 1 >> $reports/8_setup_slack.rpt
report_clock_skew -digits 1 > $reports/8_clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports/8_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/8_worst_paths.rpt
report_design_area > $reports/8_area.rpt

save_stage 8_clock_tree
