# Worst setup and hold of one mode at one corner, on the extracted wires of
# a final layout

source [file join [file dirname [info script]] .. flow settings.tcl]

set build $::env(FLOW_BUILD)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set top $::env(DESIGN_TOP)

foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $macro_libs] {
    read_liberty $lib
}
read_db $build/12_final.odb
read_spef $build/final/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing: %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
