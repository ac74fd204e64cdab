# expect: port csr_awvalid has its pin on M8
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin [lindex [[$block findBTerm csr_awvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer M8] {*}$corners
