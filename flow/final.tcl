# Filler cells, and the final database, netlist, abstract and parasitics

source [file join [file dirname [info script]] common.tcl]
load_stage 11_eco 0

set block [ord::get_db_block]
set final $build/final
file mkdir $final

filler_placement $fill_cells
global_connect
check_placement

save_stage 12_final
file copy -force $build/12_final.def $final/$::env(DESIGN_TOP).def
file copy -force $build/12_final.odb $final/$::env(DESIGN_TOP).odb

# Fillers and taps have no logic and stay out of the netlist.
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final/$::env(DESIGN_TOP).v
write_abstract_lef $final/$::env(DESIGN_TOP).lef
file copy -force $build/reports/scan_chains.txt $final/$::env(DESIGN_TOP)_scan_chains.txt

# The kit has one set of extraction rules, so the slow and fast SPEF hold
# the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $final/$::env(DESIGN_TOP)_$corner.spef
}
