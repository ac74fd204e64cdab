# Functional mode

set sae_test_clocking 0
set sae_constraints [file dirname [info script]]
source [file join $sae_constraints clocks.sdc]

# Functional use holds the test inputs low, so the clock muxes pass core_clk
# and cfg_clk and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]

# The timer does not see that a select held at 0 closes the scan_clk side of
# the AO22 clock mux, so that side is cut by hand, or scan_clk would clock
# every core and register flop as well.
set_disable_timing -from B1 -to Y [get_cells *clock_mux*]

if {[info exists sae_bist_owns_macros] && $sae_bist_owns_macros} {
    source [file join $sae_constraints bist_select.sdc]
}

source [file join $sae_constraints environment.sdc]
source [file join $sae_constraints ports.sdc]
source [file join $sae_constraints crossings.sdc]
