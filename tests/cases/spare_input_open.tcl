# Spare with an open input

# Disconnect the first input of a partition spare
[[[ord::get_db_block] findInst spare_g00_nand2_0] findITerm A] disconnect
