# Clocks for every mode

if {$sae_test_clocking} {
    # In shift and capture the clock muxes pass scan_clk to every flop.
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 75 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
} else {
    create_clock -name core_clk -period 1250 [get_ports core_clk]

    # cfg_clk is divided from core_clk outside the block, and its rising
    # edges fall on every other core_clk edge, so paths between the two are
    # timed as one synchronous pair.
    create_clock -name cfg_clk -period 2500 -waveform {0 1250} [get_ports cfg_clk]

    create_clock -name scan_clk -period 10000 [get_ports scan_clk]

    set_clock_uncertainty -setup 35 [get_clocks core_clk]
    set_clock_uncertainty -setup 75 [get_clocks {cfg_clk scan_clk}]
    set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk scan_clk}]

    # Phase error between the core_clk and cfg_clk pins: the chip holds it
    # within 15 ps either way at every corner (specification, Phase between
    # core_clk and cfg_clk). It adds to the uncertainty of every path
    # between the two clocks, in both directions, for hold and for setup,
    # so that hold repair pads those paths whichever way the tree stage's
    # balance lands. The phase check of the final layout reads these paths
    # with sae_phase_error set to 0 and gives the phase error accepted.
    if {![info exists sae_phase_error]} {
        set sae_phase_error 15
    }
    set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup [expr {75 + $sae_phase_error}]
    set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup [expr {35 + $sae_phase_error}]
    set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold [expr {8 + $sae_phase_error}]
    set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold [expr {8 + $sae_phase_error}]
}

# Clock-path slew, in ps
# The specification's limit holds at every corner, so the slow corner sets
# it for the tree.
set_max_transition 60 -clock_path [all_clocks]
