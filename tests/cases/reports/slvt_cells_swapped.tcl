# check: slvt
# expect: SLVT share of logic cells
# Two in five LVT logic cells take their SLVT twin, about 40% in all. The
# spare cells are marked dont_touch, which refuses a new master, so they
# keep theirs.
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
        || ![regsub {_L$} [$master getName] _SL twin_name]} {
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [incr index] % 5 < 2} {
        $inst swapMaster $twin
    }
}
