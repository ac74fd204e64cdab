# expect: a scan chain is empty or not traced
[[ord::get_db_block] findBTerm "scan_in\[3\]"] disconnect
