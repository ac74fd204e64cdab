# expect: a scan chain is empty or not traced
set ::env(SCAN_STITCHED) 1
