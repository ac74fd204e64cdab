# expect: port csr_rdata\[0\] is not on the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {csr_rdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {[$die xMax] * 3 / 4}]
set y [expr {[$die yMax] / 2}]
odb::dbBox_create $pin $layer $x [expr {$y - $height}] [expr {$x + $width}] $y
