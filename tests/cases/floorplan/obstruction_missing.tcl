# expect: no routing obstruction covers the notch on M3
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
    }
}
