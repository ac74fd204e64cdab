# check: phase
# env: PHASE_CORNER=fast PHASE_MODE=bist PHASE_SPEF=/nonexistent/sae.spef
# expect: parasitics
