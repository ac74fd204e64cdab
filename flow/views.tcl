# Timing view of the block at one corner, one corner per session

source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set final $build/final
set corner $::env(VIEW_CORNER)
set top $::env(DESIGN_TOP)

foreach lib [concat [corner_libs [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
    read_liberty $lib
}
read_db $build/12_final.odb

# The view leaves the port drivers to the integrator, since a driver here
# would be counted into every arc.
set sae_view_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $final/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $final/${top}_$corner.lib
if {$corner eq "slow"} {
    write_sdc $final/$top.sdc
}
