# Bitmap SRAM left unmirrored

# Turn the bitmap SRAM from MY to R0 at its lower left corner, keeping it fixed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst setPlacementStatus PLACED
  set origin [$inst getLocation]
  $inst setOrient R0
  $inst setLocation {*}$origin
  $inst setPlacementStatus FIRM
}
