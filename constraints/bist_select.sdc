# BIST select on the macro wrappers

# The select comes straight from one register of the BIST controller. A QN
# output holds the complement of that register.
set bist_select_pin [get_pins -of_objects [get_cells u_bist.bist_select*] -filter "direction == output"]
set bist_select_value [expr {[get_property $bist_select_pin name] eq "QN" ? 0 : 1}]

# BIST owns every macro input while it runs, so the wrappers' muxes are timed
# on their BIST side alone.
set_case_analysis $bist_select_value $bist_select_pin
