# expect: lies in the notch
set block [ord::get_db_block]
set die [$block getDieArea]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$die xMax] - 20 * $units}] [expr {[$die yMax] - 20 * $units}]
        break
    }
}
