# ECO on the routed design: repair on extracted wires, then an incremental route

source [file join [file dirname [info script]] common.tcl]
load_stage 10_detail_route 0 1
read_modes

set block [ord::get_db_block]
set reports $build/reports
lassign [split $signal_route_layers -] bottom_layer top_layer

# The router goes on from the violations that the last call left, since
# extraction needs a layout without shorts.
detailed_route -output_drc $reports/11_route_drc_before.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The timer takes the extracted wires through a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/11_before_eco.spef
read_spef $build/11_before_eco.spef
report_worst_slack -max -digits 1 > $reports/11_before_eco.rpt
report_tns -digits 1 >> $reports/11_before_eco.rpt
report_worst_slack -min -digits 1 >> $reports/11_before_eco.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/11_before_eco.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/11_before_eco.rpt
source [file join [file dirname [info script]] hold_slacks.tcl]
write_hold_slacks $reports/11_hold_slacks.txt 100

# Cells as they stand, so that the nets of moved, new and resized cells
# can be found after the repair.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Only what fails is repaired, so that the routed design changes little.
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
# The tree stage left hold only the margin that covers most endpoints'
# change to extracted wires, and the rest is repaired here. Only the ends
# that miss the margin may be padded, so that the routed design changes
# little, and ECO_HOLD_OPTIONS carries what the tool needs for that.
if {[sta::worst_slack -min] < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin {*}[setting ECO_HOLD_OPTIONS ""]
    set_dont_use $hold_cells
}
detailed_placement

# The wires of every net on a changed cell are taken out and routed anew.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

detailed_route -output_drc $reports/11_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports/11_antenna.rpt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/11_eco.spef
read_spef $build/11_eco.spef
report_worst_slack -max -digits 1 > $reports/11_setup_slack.rpt
report_tns -digits 1 >> $reports/11_setup_slack.rpt
report_worst_slack -min -digits 1 >> $reports/11_setup_slack.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports/11_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/11_worst_paths.rpt

save_stage 11_eco
