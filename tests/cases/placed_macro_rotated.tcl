# Tag SRAM turned by 90 degrees

# Rotate the tag SRAM at its lower left corner, keeping it fixed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst setPlacementStatus PLACED
  set origin [$inst getLocation]
  $inst setOrient R90
  $inst setLocation {*}$origin
  $inst setPlacementStatus FIRM
}
