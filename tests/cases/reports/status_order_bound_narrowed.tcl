# check: status_order
# env: ORDER_CORNER=fast ORDER_MODE=func
# expect: largest difference between two status paths
# The min bound of the status paths is raised to 50 ps below their max
# bound, narrower than the spread of the layout.
set status_pins [get_pins -of_objects [get_cells -regexp {u_tport\.u_status_sync\.meta\[[0-9]+\].*}] -filter "name == D"]
set_min_delay 350 -from [get_clocks core_clk] -through $status_pins -to [get_clocks scan_clk]
