# Tag SRAM on top of the bitmap SRAM

# Move the tag SRAM onto the bitmap SRAM's origin, keeping it fixed
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set bitmap_origin [$inst getLocation] }
    fakeram_256x64 { set tag_sram $inst }
  }
}
$tag_sram setPlacementStatus PLACED
$tag_sram setLocation {*}$bitmap_origin
$tag_sram setPlacementStatus FIRM
