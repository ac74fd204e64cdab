# expect: no spare cluster holds a free cell
# Every spare gate, flop and clock gate drives a net that logic reads, as if
# metal-only changes had used them all, so no cluster is left for the next.
set block [ord::get_db_block]
set load [odb::dbNet_create $block eco_case_load]
foreach net [$block getNets] {
    if {![$net isSpecial] && ![string match spare_* [$net getName]] && [llength [$net getITerms]] > 1} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $load
                break
            }
        }
        break
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tielo_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $load
        }
    }
}
