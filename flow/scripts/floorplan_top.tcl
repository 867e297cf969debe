# Top floorplan

source flow/scripts/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read partition size
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} { error "floorplan_top.tcl: [llength $partitions] partitions found" }
set part_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set part_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]

# Size die and core around the row of partitions
lassign $partition_grid grid_x grid_y
set part_pitch [expr {ceil(($part_width + $partition_channel) / $grid_x) * $grid_x}]
set row_x [expr {ceil($core_margin / $grid_x) * $grid_x}]
set die_width [expr {ceil((2 * $row_x + 3 * $part_pitch + $part_width) / $grid_x) * $grid_x}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(KIT_TRACKS)
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "die $die_width x $die_height, partition pitch $part_pitch"

# Place partitions in a row along the south edge
set part_y [expr {round($partition_gap_south / $grid_y) * $grid_y}]
foreach inst $partitions {
  set index [string range [$inst getName] end end]
  set x [expr {$row_x + $index * $part_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
}

# Place queue SRAMs either side of the merge
# Mirror the west SRAM about its vertical axis, so that the pins of both face the merge between them.
set queues [instances_of $queue_master]
set queue_width [expr {[[[lindex $queues 0] getMaster] getWidth] / double($dbu)}]
set strip_y [expr {$part_y + $part_height + $partition_channel}]
set centre [expr {$die_width / 2}]
place_macro -macro_name [[lindex $queues 0] getName] -location [list [expr {$centre - $merge_width / 2 - $queue_width}] $strip_y] -orientation MY
place_macro -macro_name [[lindex $queues 1] getName] -location [list [expr {$centre + $merge_width / 2}] $strip_y] -orientation R0

# Fix macros and set halos
lassign $macro_halo halo_x halo_y
foreach inst [concat $partitions $queues] {
  $inst setPlacementStatus FIRM
  keep_out $inst $halo_x $halo_y
  set box [$inst getBBox]
  puts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# Place store pins under the partitions' own
foreach inst $partitions prefix $store_prefixes {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match st_* $pin]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $prefix[string range $pin 3 end] -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  }
}

# Place other pins on their edges
set_io_pin_constraint -pin_names [ports_matching $north_pins] -region top:*
set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 1_floorplan
