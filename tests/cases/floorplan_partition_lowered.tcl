# Partition out of its row

# Move u_part2 down by one row pair, keeping it fixed
set partition [[ord::get_db_block] findInst u_part2]
lassign [$partition getLocation] partition_x partition_y
$partition setPlacementStatus PLACED
$partition setLocation $partition_x [expr {$partition_y - 2160}]
$partition setPlacementStatus FIRM
