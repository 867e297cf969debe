# Buffer that no stage added

# Add a buffer under a repair step's name that no stage database holds
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
odb::dbInst_create $block $master rebuffer999999
puts "fault: rebuffer999999 added"
