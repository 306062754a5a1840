set scan_chains        1
