# check: phase
# env: PHASE_CORNER=fast PHASE_MODE=func PHASE_ERROR_MIN=200
# expect: phase error accepted with cfg_clk late
