# check: clock_tree
# env: CLOCK_CORNER=typical CLOCK_MODE=func
# expect: clock slew at register clock pins
# The leaf buffer with the most loads becomes the weakest buffer of the kit.
set leaf ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
    if {$loads > $most} {
        set leaf $inst
        set most $loads
    }
}
if {$leaf eq ""} {
    error "no leaf buffer of the clock tree found"
}
$leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
