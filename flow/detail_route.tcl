# Detailed route and antenna check

source [file join [file dirname [info script]] common.tcl]
load_stage 9_global_route 0 1
read_modes

set reports $build/reports
lassign [split $signal_route_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/10_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

check_antennas -report_file $reports/10_antenna.rpt

save_stage 10_detail_route
