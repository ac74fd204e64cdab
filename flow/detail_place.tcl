# Repair and detailed placement, timed on placement estimates at SS

source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan_chains
set block [ord::get_db_block]

# Every port that switches gets a buffer of its own, and the scan ports
# join them now that the chains reach them.
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Spare clusters join the placement before it is legalized, and are fixed
# where they land so that later legalization leaves them in place.
source [file join [file dirname [info script]] spare_cells.tcl]
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
keep_spares
check_placement

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/7_setup_slack.rpt
report_tns -digits 1 >> $reports/7_setup_slack.rpt
report_worst_slack -min -digits 1 >> $reports/7_setup_slack.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/7_worst_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/7_worst_paths.rpt
report_design_area > $reports/7_area.rpt

save_stage 7_detail_place
