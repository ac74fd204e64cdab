# Stage start: libraries, the previous stage's database and the constraints

source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set sdc $::env(FLOW_SDC)

proc read_libraries {} {
    foreach lib [concat [corner_libs SS] $::macro_libs] {
        read_liberty $lib
    }
}

proc load_stage {previous {constraints 1}} {
    read_libraries
    read_db $::build/$previous.odb
    if {$constraints} {
        read_sdc $::sdc
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc um {value} {
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {round($value * $units)}
}
