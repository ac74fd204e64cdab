# check: status_order
# env: ORDER_CORNER=fast ORDER_MODE=bist ORDER_SPEF=/nonexistent/sae.spef
# expect: parasitics
