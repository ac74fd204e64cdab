# expect: macro .* is R180, not
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        break
    }
}
