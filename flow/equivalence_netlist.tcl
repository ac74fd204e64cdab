# Netlist of the globally placed design for the equivalence check

source [file join [file dirname [info script]] common.tcl]
load_stage 5_global_place 0

# The scan outputs are left out until the chains are stitched, as they are
# on the reference side.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
    }
}

write_verilog -remove_cells [list $tap_cell] $build/5_global_place.v
