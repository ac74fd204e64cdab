# Scan capture mode

set sae_test_clocking 1
set sae_constraints [file dirname [info script]]
source [file join $sae_constraints clocks.sdc]

# The clock muxes pass scan_clk to every flop and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Flops take their functional inputs, and the clock gates their functional
# enables.
set_case_analysis 0 [get_ports scan_en]

# The functional clocks are not selected in test modes and are taken as held
# low, so the timer drops the functional side of the clock muxes.
set_case_analysis 0 [get_ports {core_clk cfg_clk}]

source [file join $sae_constraints environment.sdc]
source [file join $sae_constraints ports.sdc]
