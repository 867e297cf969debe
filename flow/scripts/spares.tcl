# Spare cells

source flow/scripts/setup.tcl
source flow/$level.spares.tcl
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set work $results/spares
file mkdir $work

foreach name {spare_prefix spare_kinds spare_tie_low spare_tie_high spare_high_pins spare_ties_low
              spare_reach spare_place_reach spare_risk_reach spare_risk_units spare_clearance} {
  if {![info exists $name]} { error "spares.tcl: flow/$level.spares.tcl sets no $name" }
}

# Functional cells, and which of them belong to a risk unit
# The groups go in once global routing's repair has placed its last buffers, some of which lie along long
# nets where no cell stood before. A cell belongs to a unit where its name starts with the unit's instance,
# as the registers' names do.
set cells_file [open $work/cells.txt w]
set functional 0
set risky 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[string match $spare_prefix* [$inst getName]]} { error "spares.tcl: [$inst getName] is there already" }
  set box [$inst getBBox]
  set risk 0
  foreach unit $spare_risk_units {
    if {[string match $unit* [$inst getName]]} { set risk 1; break }
  }
  incr functional
  incr risky $risk
  puts $cells_file [format "%.3f %.3f %d" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]] $risk]
}

close $cells_file
puts "spares: $functional functional cells, $risky of them in the risk units ($spare_risk_units)"

# Places where no group may stand: macros and partitions, placement blockages (their halos), and at the top
# the channels between the partitions and above their row
set obstacles [open $work/obstacles.txt w]
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $obstacles [format "%.3f %.3f %.3f %.3f block" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {![string match fakeram_* [[$inst getMaster] getName]]} { lappend partitions $box }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $obstacles [format "%.3f %.3f %.3f %.3f block" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core [$block getCoreArea]
if {[llength $partitions]} {
  set row [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
  set row_top [tcl::mathfunc::max {*}[lmap box $row { $box yMax }]]
  set row_bottom [tcl::mathfunc::min {*}[lmap box $row { $box yMin }]]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [lindex $row [expr {$i - 1}]]
    set east [lindex $row $i]
    puts $obstacles [format "%.3f %.3f %.3f %.3f channel" [um [$west xMax]] [um $row_bottom] [um [$east xMin]] [um $row_top]]
  }
  puts $obstacles [format "%.3f %.3f %.3f %.3f channel" [um [$core xMin]] [um $row_top] [um [$core xMax]] \
    [expr {[um $row_top] + $partition_channel}]]
}
close $obstacles

# Choose the groups' places
set sites_file $work/sites.txt
set log [exec python3 flow/scripts/spare_sites.py --cells $work/cells.txt --obstacles $work/obstacles.txt \
  --core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
  --reach $spare_place_reach --risk-reach $spare_risk_reach --clearance $spare_clearance --out $sites_file]
puts $log
set sites {}
set file [open $sites_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*#} $line] || ![regexp {\S} $line]} continue
  lappend sites [lrange $line 0 1]
}
close $file

# Open the global routes for the nets that legalisation will move
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Build the groups
# A group is its spares in the order of spare_kinds with its tie cells among them, packed in rows of about
# equal width round its place. Inputs named in spare_high_pins are tied high, every other input low, and the
# low inputs are shared out in turn over the group's low ties.
set db [ord::get_db]
proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "spares.tcl: no cell $name" }
  return $master
}
proc tie_output {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "spares.tcl: tie [$tie getName] has no output"
}
set row_height [um [[find_master $spare_tie_low] getHeight]]
set group_index 0
set spare_count 0
set tie_count 0
set spare_area 0.0
foreach site $sites {
  lassign $site site_x site_y
  set group [format "%sg%02d" $spare_prefix $group_index]
  incr group_index

  # Ties and their nets
  set ties {}
  set low_nets {}
  for {set i 0} {$i < $spare_ties_low} {incr i} {
    set tie [odb::dbInst_create $block [find_master $spare_tie_low] ${group}_tielo_$i]
    set net [odb::dbNet_create $block ${group}_lo_$i]
    [tie_output $tie] connect $net
    lappend low_nets $net
    lappend ties $tie
    incr tie_count
  }
  set tie [odb::dbInst_create $block [find_master $spare_tie_high] ${group}_tiehi_0]
  set high_net [odb::dbNet_create $block ${group}_hi_0]
  [tie_output $tie] connect $high_net
  lappend ties $tie
  incr tie_count

  # Spares
  set spares {}
  set next_low 0
  foreach {kind master_name count} $spare_kinds {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [find_master $master_name] ${group}_${kind}_$i]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in $spare_high_pins} {
          $iterm connect $high_net
        } else {
          $iterm connect [lindex $low_nets [expr {$next_low % [llength $low_nets]}]]
          incr next_low
        }
      }
      lappend spares $inst
      incr spare_count
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }

  # Pack the group in rows round its place, ties in the middle
  set half [expr {[llength $spares] / 2}]
  set members [concat [lrange $spares 0 [expr {$half - 1}]] $ties [lrange $spares $half end]]
  set widths [lmap inst $members { um [[$inst getMaster] getWidth] }]
  set total [tcl::mathfunc::double [expr [join $widths +]]]
  set rows 4
  set row_width [expr {max([tcl::mathfunc::max {*}$widths], $total / $rows)}]
  set rows_used [expr {int(ceil($total / $row_width)) + 1}]
  set x_start [expr {$site_x - $row_width / 2}]
  set x $x_start
  set y [expr {$site_y - $rows_used * $row_height / 2}]
  foreach inst $members width $widths {
    if {$x + $width > $x_start + $row_width + 1e-6} {
      set x $x_start
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
}

# Keep every spare, tie and tie net out of repair, the tree, the rounds and fill
set_dont_touch [get_cells $spare_prefix*]
set_dont_touch [get_nets $spare_prefix*]
global_connect

# Legalise the groups among the placed cells and route what moved
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_figures $reports spares

set tie_area [expr {$tie_count * [um [[find_master $spare_tie_low] getWidth]] * $row_height}]
puts [format "spares: %d groups, %d spares and %d ties, %.1f um2 of spares, %.2f%% of %d functional cells" \
  $group_index $spare_count $tie_count $spare_area [expr {100.0 * ($spare_count + $tie_count) / $functional}] $functional]

save_stage 8_spares
