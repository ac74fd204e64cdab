# Crossings into and out of scan_clk, and reset inputs

# Every crossing and reset input lands on the first stage of a two-flop
# synchronizer (register meta of sae_sync, meta_n of sae_reset_sync).
set sync_first [get_cells -regexp {.*\.meta(\[[0-9]+\])?([^_a-zA-Z0-9].*)?}]
set reset_first [get_cells -regexp {.*\.meta_n([^_a-zA-Z0-9].*)?}]
set sync_data [get_pins -of_objects $sync_first -filter "direction == input && name == D"]
set reset_data [get_pins -of_objects $reset_first -filter "direction == input && name == D"]

# The test port is asynchronous to core_clk and cfg_clk, and its requests
# cross only through synchronizers. The bound of one core_clk period keeps
# each bit's delay, and the skew between bits, within one destination cycle.
# Each bound names the clocks at both ends, so paths inside a synchronizer's
# own domain that reach its first stage (its reset, for one) keep their
# setup and hold checks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_clk] -through $sync_data -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks scan_clk] -through $sync_data -to [get_clocks {core_clk cfg_clk}]

# The core busy flag and the start acknowledgement cross into scan_clk the
# same way. The BIST status bits are bounded on their own below.
set status_first [get_cells -regexp {u_tport\.u_status_sync\.meta(\[[0-9]+\])?([^_a-zA-Z0-9].*)?}]
set status_data [get_pins -of_objects $status_first -filter "direction == input && name == D"]
set flag_first [lmap cell $sync_first {if {$cell in $status_first} continue; set cell}]
set flag_data [get_pins -of_objects $flag_first -filter "direction == input && name == D"]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -through $flag_data -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -through $flag_data -to [get_clocks scan_clk]

# BIST status into the test port
# The core changes these bits in a fixed order a core_clk cycle apart, and
# the port must take them in that order. Their paths, with the insertion at
# both ends, are held within a 500 ps window, half of what the order allows
# (specification, Crossings). They get no set_false_path -hold, which would
# override the min bound.
set_max_delay 400 -from [get_clocks core_clk] -through $status_data -to [get_clocks scan_clk]
set_min_delay -100 -from [get_clocks core_clk] -through $status_data -to [get_clocks scan_clk]

# Resets are asserted and released at any time, and each reaches its domain
# only through the first stage of its reset synchronizer.
set reset_ports [get_ports {core_rst_n cfg_rst_n tp_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports -to $reset_data
set_false_path -hold -from $reset_ports -to $reset_data

# Scan ports in functional use
# The chains shift only in test modes. In functional use each scan input
# reaches the first flop of its chain, and each scan output shows the last
# one, on core_clk or cfg_clk, which are asynchronous to the tester's
# scan_clk. These paths are bounded by one scan_clk period rather than timed
# between unrelated edges.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from $scan_inputs -to [get_clocks {core_clk cfg_clk}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to $scan_outputs
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to $scan_outputs
