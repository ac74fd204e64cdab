# Cells of a stage by class: logic, hold, spare, tap, decap, filler, macro

source [file join [file dirname [info script]] .. flow common.tcl]
set stage [setting CLASSES_STAGE 12_final]
read_libraries
read_db $build/$stage.odb

set block [ord::get_db_block]
set units [[ord::get_db] getDbuPerMicron]
set classes {logic hold spare tap decap filler macro}
foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
}

# Hold cells as make hold-classes counts them: the delay cells that only
# hold repair may use, and the buffers that it names after itself.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set class macro
    } elseif {$name eq $tap_cell} {
        set class tap
    } elseif {[string match DECAP* $name]} {
        set class decap
    } elseif {[$master isFiller]} {
        set class filler
    } elseif {[string match spare_* [$inst getName]]} {
        set class spare
    } elseif {$name in $hold_cells || [string match hold* [$inst getName]]} {
        set class hold
    } else {
        set class logic
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Standard-cell area without taps, decaps and fillers
set cell_area 0.0
foreach class {logic hold spare} {
    set cell_area [expr {$cell_area + [dict get $area $class]}]
}
puts "classes: $stage of $::env(DESIGN_TOP)"
foreach class $classes {
    puts [format "classes: %-7s %7d cells %10.1f um2" $class [dict get $count $class] [dict get $area $class]]
}
puts [format "classes: logic, hold and spare cell area %.1f um2" $cell_area]
