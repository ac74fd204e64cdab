# expect: supply wire of VDD on M5 lies in the notch
set block [ord::get_db_block]
set die [$block getDieArea]
set net [$block findNet VDD]
set swire [lindex [$net getSWires] 0]
set x [expr {[$die xMax] * 3 / 4}]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M5] $x [expr {[$die yMax] / 2 + 2 * $units}] [expr {$x + $units / 8}] [expr {[$die yMax] - 2 * $units}] STRIPE
