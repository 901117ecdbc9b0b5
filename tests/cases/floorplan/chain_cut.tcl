# expect: does not end at scan_out[3]
[[ord::get_db_block] findBTerm "scan_out\[3\]"] disconnect
