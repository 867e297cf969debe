# Wide channel before partition 2

# Move u_part2 east by 5 um, which widens the channel from u_part1 past 10 um, keeping it fixed
set partition [[ord::get_db_block] findInst u_part2]
lassign [$partition getLocation] partition_x partition_y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$partition_x + 5000}] $partition_y
$partition setPlacementStatus FIRM
