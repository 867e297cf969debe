# Partition floorplan

source flow/scripts/setup.tcl
set block [ord::get_db_block]

# Size die and core
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(KIT_TRACKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read core corners
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Place bitmap SRAM on the west edge
# Mirror it about its vertical axis, because its pins lie on its west side and must face the logic.
set bitmap [lindex [instances_of $bitmap_master] 0]
set bitmap_height [expr {[[$bitmap getMaster] getHeight] / double($dbu)}]
set macro_y [expr {$core_y0 + $macro_south_band}]
place_macro -macro_name [$bitmap getName] -location [list $core_x0 $macro_y] -orientation MY

# Place tag SRAM on the east edge
set tag [lindex [instances_of $tag_master] 0]
set tag_width [expr {[[$tag getMaster] getWidth] / double($dbu)}]
set tag_height [expr {[[$tag getMaster] getHeight] / double($dbu)}]
set tag_y [expr {$macro_y + ($bitmap_height - $tag_height) / 2}]
place_macro -macro_name [$tag getName] -location [list [expr {$core_x1 - $tag_width}] $tag_y] -orientation R0

# Fix macros and set halos
lassign $macro_halo halo_x halo_y
foreach inst [list $bitmap $tag] {
  $inst setPlacementStatus FIRM
  keep_out $inst $halo_x $halo_y
  set box [$inst getBBox]
  puts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# Place pins on their edges
set_io_pin_constraint -pin_names [ports_matching $south_pins] -region bottom:*
set_io_pin_constraint -pin_names [ports_matching $north_pins] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 1_floorplan
