# expect: ends on the synchronizer stage
# The last flop of chain 2 is swapped for a synchronizer's first stage.
set block [ord::get_db_block]
set port [$block findBTerm "scan_out\[2\]"]
set meta [$block findInst {u_tp_start_sync.meta$_DFF_P_}]
set last ""
set net [$port getNet]
for {set depth 0} {$depth < 8 && $last eq ""} {incr depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "QN"} {
            set last $driver
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
}
if {$last eq "" || $meta eq "NULL"} {
    error "case: chain 2's last flop or the synchronizer was not found"
}
# Exchange the two flops' chain pins, so that both chains stay whole.
foreach pin {SI QN} {
    set last_net [[$last findITerm $pin] getNet]
    set meta_net [[$meta findITerm $pin] getNet]
    [$last findITerm $pin] disconnect
    [$meta findITerm $pin] disconnect
    [$last findITerm $pin] connect $meta_net
    [$meta findITerm $pin] connect $last_net
}
