# expect: the chains hold
# One flop is taken out of its chain, and its neighbours are joined.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm QN] getNet]
    set input [[$inst findITerm SI] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
        continue
    }
    set next ""
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    if {$next ne ""} {
        $next disconnect
        $next connect $input
        [$inst findITerm SI] disconnect
        break
    }
}
