# Store valid pin on the north edge

# Move st_valid from the south edge straight up to the north edge
set store_pin [[[ord::get_db_block] findBTerm st_valid] getBPins]
set store_box [lindex [$store_pin getBoxes] 0]
set store_layer [$store_box getTechLayer]
set die_top [[[ord::get_db_block] getDieArea] yMax]
set north_box [list [$store_box xMin] [expr {$die_top - [$store_box getDY]}] [$store_box xMax] $die_top]
foreach box [$store_pin getBoxes] { odb::dbBox_destroy $box }
odb::dbBox_create $store_pin $store_layer {*}$north_box
