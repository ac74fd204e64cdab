# check: phase
# env: PHASE_CORNER=fast PHASE_MODE=func
# expect: phase error accepted with cfg_clk late
# The balance buffers at the root of the cfg_clk tree become the kit's
# slowest delay cells, so cfg_clk reaches its registers late.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_balance_cfg_* [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
        incr swapped
    }
}
if {!$swapped} {
    error "no balance buffer on the cfg_clk tree"
}
