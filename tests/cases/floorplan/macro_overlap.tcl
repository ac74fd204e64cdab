# expect: overlaps
set block [ord::get_db_block]
set data {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend data $inst
    }
}
set first [[lindex $data 0] getBBox]
set second [lindex $data 1]
$second setPlacementStatus PLACED
$second setOrient [[lindex $data 0] getOrient]
$second setLocation [expr {[$first xMin] + 1000}] [$first yMin]
$second setPlacementStatus FIRM
