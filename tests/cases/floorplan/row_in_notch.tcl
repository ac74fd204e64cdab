# expect: reaches into the notch
set block [ord::get_db_block]
set die [$block getDieArea]
set row [lindex [$block getRows] end]
set site [$row getSite]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
odb::dbRow_create $block extra_row $site [expr {2 * $units}] [expr {[$die yMax] - 3 * $units}] R0 HORIZONTAL [expr {([$die xMax] - 4 * $units) / [$site getWidth]}] [$site getWidth]
