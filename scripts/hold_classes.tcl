# Hold cells by the class of path that they sit on

source [file join [file dirname [info script]] .. flow common.tcl]
set stage [setting HOLD_STAGE 11_eco]
load_stage $stage 0 1
read_modes
set spef [setting HOLD_SPEF ""]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# hold cells
# Delay cells are barred outside hold repair, and the repair names the
# buffers that it adds after itself.
set hold_instances {}
set logic_cells 0
set logic_area 0.0
set units [[ord::get_db] getDbuPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[$master getName] in $hold_cells || [string match hold* [$inst getName]]} {
        lappend hold_instances [list $inst $area]
    }
}

# Names as the timer gives them, without the escapes of the database.
proc pin_name {iterm} {
    string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_scan_input {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
        return 1
    }
    # A lockup latch passes the hop on to the next flop's scan input.
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match *SI* [join [lmap term [$master getMTerms] {$term getName}]]]} {
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            foreach load [[$out getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "SI"} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Endpoints ahead of a cell, through combinational cells, hold cells
# included. The walk gives up after a few thousand pins.
proc endpoints {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    set visited 0
    while {[llength $queue] && $visited < 4000} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach out [$current getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            set net [$out getNet]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                incr visited
                set next [$load getInst]
                set master [$next getMaster]
                if {[$master isBlock]} {
                    lappend found [list macro $load]
                } elseif {[$master isSequential]} {
                    lappend found [list [expr {[is_scan_input $load] ? "scan" : "data"}] $load]
                } elseif {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# walk from each hold cell
set cell_ends {}
set data_pins {}
foreach entry $hold_instances {
    set inst [lindex $entry 0]
    set ends [endpoints $inst]
    dict set cell_ends [$inst getName] $ends
    foreach end $ends {
        lassign $end kind object
        if {$kind eq "data"} {
            dict set data_pins [pin_name $object] 1
        }
    }
}

# A data endpoint counts as a port path when its worst hold path, over all
# modes, starts at an input port, and as a crossing when that path runs
# between core_clk and cfg_clk.
set from_port {}
set between_clocks {}
set patterns [lmap name [dict keys $data_pins] {string map {\[ \\[ \] \\] * \\* ? \\?} $name}]
set pins [get_pins -quiet $patterns]
if {[llength $pins] != [dict size $data_pins]} {
    error "hold classes: [llength $pins] of [dict size $data_pins] data endpoints found by the timer"
}
if {[llength $pins]} {
    foreach path [find_timing_paths -to $pins -path_delay min -endpoint_path_count 1 \
        -group_path_count [expr {[llength $pins] + 1}] -unique_paths_to_endpoint] {
        set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
        set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
        if {[llength [get_ports -quiet [string map {\[ \\[ \] \\]} $start]]]} {
            dict set from_port $end 1
        }
        set launch [get_name [get_property $path startpoint_clock]]
        set capture [get_name [get_property $path endpoint_clock]]
        if {$launch ne $capture && $launch in {core_clk cfg_clk} && $capture in {core_clk cfg_clk}} {
            dict set between_clocks $end 1
        }
    }
}

# A cell that reaches endpoints of several classes counts once, in the first
# class of this order.
set classes {scan port macro crossing functional none}
set names {
    scan "scan hops"
    port "port paths"
    macro "macro inputs"
    crossing "core_clk and cfg_clk"
    functional "register to register"
    none "no endpoint found"
}
foreach class $classes {
    dict set count $class 0
    dict set class_area $class 0.0
}
set mixed 0
set unit_count {}
foreach entry $hold_instances {
    lassign $entry inst cell_area
    set kinds {}
    foreach end [dict get $cell_ends [$inst getName]] {
        lassign $end kind object
        switch $kind {
            port {lappend kinds port}
            macro {lappend kinds macro}
            scan {lappend kinds scan}
            data {
                set name [pin_name $object]
                if {[dict exists $from_port $name]} {
                    lappend kinds port
                } elseif {[dict exists $between_clocks $name]} {
                    lappend kinds crossing
                } else {
                    lappend kinds functional
                }
            }
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] > 1} {
        incr mixed
    }
    set class none
    foreach candidate $classes {
        if {$candidate in $kinds} {
            set class $candidate
            break
        }
    }
    if {$class eq "functional"} {
        foreach end [dict get $cell_ends [$inst getName]] {
            lassign $end kind object
            if {$kind eq "data"} {
                set unit [join [lrange [split [pin_name $object] .] 0 end-1] .]
                regsub -all {\[[0-9]+\]} $unit {} unit
                dict incr unit_count $unit
                break
            }
        }
    }
    dict incr count $class
    dict set class_area $class [expr {[dict get $class_area $class] + $cell_area}]
}

set report [open $build/reports/hold_classes_$stage.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "hold cells of %s: %d of %d logic cells, %.1f of %.1f um2" $stage \
        [llength $hold_instances] $logic_cells \
        [tcl::mathop::+ {*}[dict values $class_area]] $logic_area]
    puts $channel [format "%-22s %7s %9s" class cells "area um2"]
    foreach class $classes {
        puts $channel [format "%-22s %7d %9.1f" [dict get $names $class] [dict get $count $class] [dict get $class_area $class]]
    }
    puts $channel "cells reaching endpoints of more than one class: $mixed"
    puts $channel "register to register, by the unit of the first data endpoint:"
    foreach {unit cells} [lsort -stride 2 -index 1 -integer -decreasing $unit_count] {
        puts $channel [format "  %-40s %6d" $unit $cells]
    }
}
close $report
