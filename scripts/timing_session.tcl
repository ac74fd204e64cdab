# Timing session on a DEF at one corner in one mode, for the review scripts

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [setting TIMING_CORNER SS]
set mode [setting TIMING_MODE func]
set def $::env(TIMING_DEF)
set spef [setting TIMING_SPEF ""]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_def $def

# Parasitics come before the constraints, since the port budgets take their
# reference register from the clock arrivals as the SDC is read. Without a
# SPEF the wires are estimated as the flow's placement stages do.
if {$spef ne ""} {
    if {![file readable $spef]} {
        error "timing: parasitics $spef cannot be read"
    }
    read_spef $spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Before the tree the clocks are ideal, as the flow times them there.
set ::clock_tree_built [setting TIMING_PROPAGATED 1]
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "timing: $def, corner $corner, mode $mode, parasitics [expr {$spef ne "" ? $spef : "placement estimate"}]"
