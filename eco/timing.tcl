# Worst setup and hold of one mode at one corner, on the extracted wires of
# a final layout

source [file join [file dirname [info script]] .. flow settings.tcl]

set build $::env(FLOW_BUILD)
set top $::env(DESIGN_TOP)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set constraints [file join [setting TIMING_CONSTRAINTS [file dirname $::env(FLOW_SDC)]] $mode.sdc]

# inputs, before the libraries are read
set corner_libraries {slow SS typical TT fast FF}
if {![dict exists $corner_libraries $corner]} {
    error "timing: no corner $corner"
}
set spef $build/final/${top}_$corner.spef
foreach file [list $constraints $build/12_final.odb $spef] {
    if {![file isfile $file]} {
        error "timing: no file $file"
    }
}

foreach lib [concat [corner_libs [dict get $corner_libraries $corner]] $macro_libs] {
    read_liberty $lib
}
read_db $build/12_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    error "timing: $mode at $corner has no timed path"
}
puts [format "timing: %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
