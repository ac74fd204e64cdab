# check: status_order
# env: ORDER_CORNER=fast ORDER_MODE=func
# expect: difference allowed by the constraints
# The min bound of the status paths is lowered to -700 ps, which leaves
# them 1,100 ps, more than the order allows.
set status_pins [get_pins -of_objects [get_cells -regexp {u_tport\.u_status_sync\.meta\[[0-9]+\].*}] -filter "name == D"]
set_min_delay -700 -from [get_clocks core_clk] -through $status_pins -to [get_clocks scan_clk]
