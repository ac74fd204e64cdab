# expect: port rx_tdata\[0\] is not on the west edge
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {rx_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
odb::dbBox_create $pin $layer [expr {40 * $units}] 0 [expr {40 * $units + $height}] $width
