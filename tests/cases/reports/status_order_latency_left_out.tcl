# check: status_order
# env: ORDER_CORNER=typical ORDER_MODE=func
# expect: leaves out clock latency
# The status paths get back the bound of release 1.4: each on its own
# within a core_clk period without clock latency, with hold cut.
set status_pins [get_pins -of_objects [get_cells -regexp {u_tport\.u_status_sync\.meta\[[0-9]+\].*}] -filter "name == D"]
unset_path_exceptions -from [get_clocks core_clk] -through $status_pins -to [get_clocks scan_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -through $status_pins -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks core_clk] -through $status_pins -to [get_clocks scan_clk]
