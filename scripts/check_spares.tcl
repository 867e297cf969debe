# Spare-cell check of a routed level

# Read inputs
foreach name {CHECK_LEVEL CHECK_DB TECH_LEF LEF_FILES SPARE_LIST} {
  if {![info exists ::env($name)]} { error "check_spares.tcl: $name is not set" }
}
set level $::env(CHECK_LEVEL)
source flow/$level.spares.tcl
source flow/$level.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
# Typical Liberty, for the spares' leakage
if {[info exists ::env(SPARE_LIBS)]} {
  foreach lib $::env(SPARE_LIBS) { read_liberty $lib }
}
read_db $::env(CHECK_DB)
# Apply an optional fault to the database in memory
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc um {value} { expr {$value / double($::dbu)} }
puts "spares: $level from $::env(CHECK_DB)"

# Sort the instances into spares and functional cells
# Taps, fill and decap are physical only, and neither kind nor their count is planned.
set plan {}
foreach {kind master count} $spare_kinds { dict set plan $kind [list $master $count] }
set groups {}
set functional {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} continue
  if {[regexp "^(${spare_prefix}g\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> group kind index]} {
    dict lappend groups $group $inst
    continue
  }
  if {[string match $spare_prefix* $name]} { fail "$name does not follow the spare names"; continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend functional $inst
}
if {![dict size $groups]} { fail "no spare groups found" }
if {![llength $functional]} { fail "no functional cells found" }

# Check each group's kinds and count them
set kind_totals {}
set spare_total 0
set tie_total 0
set spare_area 0.0
set tie_area 0.0
dict for {group members} $groups {
  set seen {}
  foreach inst $members {
    regexp "^${spare_prefix}g\\d+_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> kind
    set master [[$inst getMaster] getName]
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    dict incr seen $kind
    if {$kind eq "tielo" || $kind eq "tiehi"} {
      set expected [expr {$kind eq "tielo" ? $spare_tie_low : $spare_tie_high}]
      incr tie_total
      set tie_area [expr {$tie_area + $area}]
    } elseif {[dict exists $plan $kind]} {
      set expected [lindex [dict get $plan $kind] 0]
      incr spare_total
      set spare_area [expr {$spare_area + $area}]
      dict incr kind_totals $kind
    } else {
      fail "[$inst getName] is of no planned kind"
      continue
    }
    if {$master ne $expected} { fail "[$inst getName] is $master, $expected planned" }
    if {![$inst isDoNotTouch]} { fail "[$inst getName] is not dont_touch" }
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
  }
  dict for {kind entry} $plan {
    set have [expr {[dict exists $seen $kind] ? [dict get $seen $kind] : 0}]
    if {$have != [lindex $entry 1]} { fail "$group holds $have $kind, [lindex $entry 1] planned" }
  }
  foreach {kind count} [list tielo $spare_ties_low tiehi 1] {
    set have [expr {[dict exists $seen $kind] ? [dict get $seen $kind] : 0}]
    if {$have != $count} { fail "$group holds $have $kind, $count planned" }
  }
}
set share [expr {100.0 * ($spare_total + $tie_total) / max(1, [llength $functional])}]
puts [format "spares: %d groups, %d spares and %d ties, %.1f um2 of spares and %.1f um2 of ties, %.2f%% of %d functional cells" \
  [dict size $groups] $spare_total $tie_total $spare_area $tie_area $share [llength $functional]]
puts "spares: by kind [join [lmap {kind count} $kind_totals { list $kind $count }] {, }]"

# Check the connections
# Every input is on a tie net of its own group, driven by that group's tie of the planned level and loading
# nothing outside the group; every output is open. Tied clock pins keep the flops off the tree and out of
# the scan chains, whose scan inputs are tied too.
proc group_of {name} {
  regexp "^(${::spare_prefix}g\\d+)_" $name -> group
  return $group
}
set inputs 0
set outputs 0
dict for {group members} $groups {
  foreach inst $members {
    set name [$inst getName]
    set is_tie [regexp {_tie(lo|hi)_\d+$} $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$is_tie} {
          if {$net eq "NULL"} { fail "$name/$pin drives no net"; continue }
          if {![$net isDoNotTouch]} { fail "tie net [$net getName] is not dont_touch" }
          foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            if {[group_of [[$load getInst] getName]] ne $group} { fail "tie net [$net getName] reaches [[$load getInst] getName]" }
          }
          if {[llength [$net getBTerms]]} { fail "tie net [$net getName] reaches a port" }
          continue
        }
        incr outputs
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          fail "$name/$pin is connected ([$net getName])"
        }
        continue
      }
      if {![$iterm isInputSignal]} continue
      incr inputs
      if {$net eq "NULL"} { fail "$name/$pin is open"; continue }
      set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]]} { fail "$name/$pin: net [$net getName] has no single tie driver"; continue }
      set driver [[lindex $drivers 0] getInst]
      set level_wanted [expr {$pin in $spare_high_pins ? $spare_tie_high : $spare_tie_low}]
      if {[[$driver getMaster] getName] ne $level_wanted} {
        fail "$name/$pin is driven by [$driver getName] ([[$driver getMaster] getName]), $level_wanted planned"
      }
      if {[group_of [$driver getName]] ne $group} { fail "$name/$pin is tied from another group ([$driver getName])" }
    }
  }
}
puts "spares: $inputs inputs tied in their groups, $outputs outputs open"

# Check the keep-outs
# No spare lies in an SRAM's halo (a placement blockage), on a macro or partition, or in a channel.
set keep_outs {}
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend keep_outs [list [$inst getName] [$inst getBBox]]
  if {![string match fakeram_* [[$inst getMaster] getName]]} { lappend partitions [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend keep_outs [list "a placement blockage" [$blockage getBBox]] }
set channels {}
if {[llength $partitions]} {
  set row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
  set row_top [tcl::mathfunc::max {*}[lmap box $row { $box yMax }]]
  set row_bottom [tcl::mathfunc::min {*}[lmap box $row { $box yMin }]]
  for {set i 1} {$i < [llength $row]} {incr i} {
    lappend channels [list [[lindex $row [expr {$i - 1}]] xMax] $row_bottom [[lindex $row $i] xMin] $row_top]
  }
  set core [$block getCoreArea]
  lappend channels [list [$core xMin] $row_top [$core xMax] [expr {$row_top + round($partition_channel * $dbu)}]]
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
dict for {group members} $groups {
  foreach inst $members {
    set box [$inst getBBox]
    foreach entry $keep_outs {
      lassign $entry what keep
      if {[overlaps $box [$keep xMin] [$keep yMin] [$keep xMax] [$keep yMax]]} { fail "[$inst getName] lies on $what" }
    }
    foreach channel $channels {
      if {[overlaps $box {*}$channel]} { fail "[$inst getName] lies in a channel" }
    }
  }
}

# Measure the reach
# The distance from a functional cell to a group runs from the cell's centre to the far corner of the
# group's bounding box (Manhattan), so that the whole group lies within it.
set boxes {}
dict for {group members} $groups {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend boxes [list $group [um $x0] [um $y0] [um $x1] [um $y1]]
}
set worst 0.0
set worst_cell ""
set beyond 0
foreach inst $functional {
  set box [$inst getBBox]
  set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e12
  foreach entry $boxes {
    lassign $entry group x0 y0 x1 y1
    set distance [expr {max(abs($cx - $x0), abs($cx - $x1)) + max(abs($cy - $y0), abs($cy - $y1))}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $spare_reach} {
    incr beyond
    if {$beyond <= 10} { puts [format "  %s (%s) at %.2f %.2f: %.2f um" [$inst getName] [[$inst getMaster] getName] $cx $cy $nearest] }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
puts [format "spares: a complete group within %.2f um of every functional cell (at most %.1f), the farthest %s" \
  $worst $spare_reach $worst_cell]
if {$beyond} { fail "$beyond functional cells have no complete group within $spare_reach um" }

# Sum the spares' leakage at the typical corner
# Their inputs are tied, so each cell leaks in one state, as its Liberty gives it.
if {[info exists ::env(SPARE_LIBS)]} {
  with_output_to_variable text { report_power -instances [get_cells $spare_prefix*] -digits 10 }
  set leakage 0.0
  set counted 0
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [string match $spare_prefix* [lindex $line 4]]} {
      set leakage [expr {$leakage + [lindex $line 2]}]
      incr counted
    }
  }
  if {$counted != $spare_total + $tie_total} { fail "leakage read for $counted of [expr {$spare_total + $tie_total}] spares and ties" }
  puts [format "spares: leakage %.4f uW at the typical corner, %d cells" [expr {$leakage * 1e6}] $counted]
}

# Write the list of spares
# One line a cell: instance, cell, group, lower-left corner in um, orientation and each input's net, so that
# a later round's list can be compared with this one.
set lines {}
dict for {group members} $groups {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    lappend lines [join [list [$inst getName] [[$inst getMaster] getName] $group \
      [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient] [join [lsort $pins] ,]] \t]
  }
}
set list_file [open $::env(SPARE_LIST) w]
puts $list_file "# $level spare cells from $::env(CHECK_DB): instance, cell, group, x and y of the lower-left corner (um), orientation, pins"
foreach line $lines { puts $list_file $line }
close $list_file
puts "spares: list of [llength $lines] cells in $::env(SPARE_LIST)"

# Compare with the base's list
# A timing round may not resize, move, connect or remove a spare, nor add one.
if {[info exists ::env(SPARE_BASE)]} {
  set file [open $::env(SPARE_BASE)]
  set base [lmap line [split [string trim [read $file]] \n] { expr {[string match #* $line] ? [continue] : $line} }]
  close $file
  set base_cells [dict create]
  foreach line $base { dict set base_cells [lindex [split $line \t] 0] $line }
  set changed 0
  foreach line $lines {
    set name [lindex [split $line \t] 0]
    if {![dict exists $base_cells $name]} { fail "$name is not in the base"; incr changed; continue }
    if {[dict get $base_cells $name] ne $line} { fail "$name differs from the base: [dict get $base_cells $name] -> $line"; incr changed }
    dict unset base_cells $name
  }
  foreach name [dict keys $base_cells] { fail "$name of the base is gone"; incr changed }
  puts "spares: $changed of [llength $base] spare cells changed against $::env(SPARE_BASE)"
}

# Report
if {$failures} {
  puts "spares: $level failed ($failures)"
  exit 1
}
puts "spares: $level passed"
