# check: status_order
# env: ORDER_CORNER=slow ORDER_MODE=bist
# expect: no set_max_delay from core_clk
# The status paths lose their bounds and are timed as ordinary paths
# between the two clocks.
set status_pins [get_pins -of_objects [get_cells -regexp {u_tport\.u_status_sync\.meta\[[0-9]+\].*}] -filter "name == D"]
unset_path_exceptions -from [get_clocks core_clk] -through $status_pins -to [get_clocks scan_clk]
