# Tenth of the cells placed twice

# Add a copy of every tenth logic cell, about 10% more cell area
set block [ord::get_db_block]
set index 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *_ASAP7_75t_* [$master getName]] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {[incr index] % 10} continue
  odb::dbInst_create $block $master copy_[$inst getName]
  incr added
}
puts "fault: $added cells added"
