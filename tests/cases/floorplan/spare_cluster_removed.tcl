# expect: from the nearest spare cluster
# The spare cluster nearest the middle of the west leg is taken out whole,
# with its tie nets.
set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set target_x [expr {58.5 * $units}]
set target_y [expr {87.75 * $units}]
set best ""
set best_distance ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
        set best $cluster
        set best_distance $distance
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_${best}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[string match spare_${best}_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
