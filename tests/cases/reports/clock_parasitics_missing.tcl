# check: clock_tree
# env: CLOCK_CORNER=typical CLOCK_MODE=func CLOCK_SPEF=/nonexistent/sae.spef
# expect: parasitics
