# Stage start: libraries, the previous stage's database and the constraints

source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set sdc $::env(FLOW_SDC)

proc read_libraries {} {
    foreach lib [concat [corner_libs SS] $::macro_libs] {
        read_liberty $lib
    }
}

# Setup is timed at SS and hold at FF. The macros have one typical view,
# which serves both corners.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach {corner name} {slow SS fast FF} {
        foreach lib [concat [corner_libs $name] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage {previous {constraints 1} {corners 0}} {
    if {$corners} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $::build/$previous.odb
    if {$constraints} {
        read_sdc $::sdc
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set_dont_use $::dont_use
    keep_spares
}

# Spare cells and their tie nets are never sized, buffered or removed. The
# marks are kept in the database, and set again at every stage start in case
# a stage lost them.
proc keep_spares {} {
    set cells 0
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr cells
            incr marked [$inst isDoNotTouch]
        }
    }
    if {$cells == 0} {
        return
    }
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]
    puts "spare cells: $cells kept, $marked of them marked in the database as read"
}

# After the tree, the functional constraints are read again as mode func,
# and the test modes join it at FF, where their hold is closed. Their setup
# at the 10 ns scan_clk period needs no repair.
proc read_modes {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::sdc
    foreach file $::env(FLOW_TEST_SDC) {
        set mode [file rootname [file tail $file]]
        read_sdc -mode $mode $file
        define_scene ${mode}_fast -mode $mode -liberty [concat [corner_libs FF] $::macro_libs]
    }
}

proc repair_hold {} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_cells
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc um {value} {
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {round($value * $units)}
}
