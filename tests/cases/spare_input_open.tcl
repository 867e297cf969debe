# Spare with an open input

# Disconnect the first input of a partition spare
# The spare and its tie net are dont_touch, which bars the edit, so the marks are lifted around it.
set inst [[ord::get_db_block] findInst spare_g00_nand2_0]
set iterm [$inst findITerm A]
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
