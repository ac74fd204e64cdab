# Well taps, and rows cut around the macros

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan 0

# The taps also end every row, so rows beside the macros and beside the
# notch get a tap at each end as well as along their length.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage 3_taps
