# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 4_grid

# The placer weights nets by timing but leaves the netlist as synthesis and
# the scan swap made it, so that the equivalence proof of this stage's
# netlist follows synthesis. Buffering and sizing come at the next stage.
global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow 0

save_stage 5_global_place
