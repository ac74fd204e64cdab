# check: status_order
# env: ORDER_CORNER=fast ORDER_MODE=func
# expect: found 14 status paths
# The data pin of BIST_DONE's first stage is taken off its net, so that no
# path from core_clk reaches it.
set inst [[ord::get_db_block] findInst {u_tport.u_status_sync.meta[13]$_DFF_P_}]
if {$inst eq "NULL"} {
    error "no first stage for BIST_DONE"
}
[$inst findITerm D] disconnect
