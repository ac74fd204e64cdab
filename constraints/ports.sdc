# Port budgets, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

if {$sae_test_clocking} {
    # The tester drives and strobes every port on scan_clk, resets included,
    # with the test port's budget of 3000 ps from the specification.
    set inputs [get_ports -filter "direction == input" {rx_* mem_* csr_* tp_sel tp_si scan_in* scan_en test_mode *_rst_n}]
    set_input_delay {*}$scan_outside -max 3000 $inputs
    set_input_delay {*}$scan_outside -min 0 $inputs
    set_output_delay {*}$scan_outside -max 3000 [all_outputs]
    set_output_delay {*}$scan_outside -min 0 [all_outputs]
} else {
    # ingress
    set core_outside [at_mean_arrival core_clk]
    set inputs [get_ports -filter "direction == input" rx_*]
    set outputs [get_ports -filter "direction == output" rx_*]
    set_input_delay {*}$core_outside -max 500 $inputs
    set_input_delay {*}$core_outside -min 0 $inputs
    set_output_delay {*}$core_outside -max 500 $outputs
    set_output_delay {*}$core_outside -min 0 $outputs

    # memory port
    set inputs [get_ports -filter "direction == input" mem_*]
    set outputs [get_ports -filter "direction == output" mem_*]
    set_input_delay {*}$core_outside -max 625 $inputs
    set_input_delay {*}$core_outside -min 0 $inputs
    set_output_delay {*}$core_outside -max 600 $outputs
    set_output_delay {*}$core_outside -min 0 $outputs

    # AXI4-Lite
    set cfg_outside [at_mean_arrival cfg_clk]
    set inputs [get_ports -filter "direction == input" csr_*]
    set outputs [get_ports -filter "direction == output" csr_*]
    set_input_delay {*}$cfg_outside -max 1000 $inputs
    set_input_delay {*}$cfg_outside -min 0 $inputs
    set_output_delay {*}$cfg_outside -max 1000 $outputs
    set_output_delay {*}$cfg_outside -min 0 $outputs

    # test port, scan and test mode
    # 3000 ps each way is the specification's budget for these ports.
    set test_inputs [get_ports -filter "direction == input" {tp_sel tp_si scan_in* scan_en test_mode}]
    set test_outputs [get_ports -filter "direction == output" {tp_so scan_out*}]
    set_input_delay {*}$scan_outside -max 3000 $test_inputs
    set_input_delay {*}$scan_outside -min 0 $test_inputs
    set_output_delay {*}$scan_outside -max 3000 $test_outputs
    set_output_delay {*}$scan_outside -min 0 $test_outputs

    # resets
    # A reset may change at any time. The zero delay on its own clock only
    # starts its paths, and the synchronizer bound in crossings.sdc replaces
    # the setup check.
    set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
    set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
    set_input_delay {*}$scan_outside 0 [get_ports tp_rst_n]
}
