# Changed cells of an ECO round

# Read inputs
foreach name {CHECK_LEVEL TECH_LEF LEF_FILES ECO_START_DEF ECO_FINAL_DEF ECO_REPORT} {
  if {![info exists ::env($name)]} { error "count_changes.tcl: $name is not set" }
}
set level $::env(CHECK_LEVEL)
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
puts "changes: $level from $::env(ECO_START_DEF) to $::env(ECO_FINAL_DEF)"

# Limits of the specification
set change_limit 4.0
set slvt_limit 28.0

# Sort the masters
# Fill, decap and taps carry no logic and are left out of every count, as are macros and partitions.
set logic_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      dict set logic_masters [$master getName] 1
    }
  }
}

# Read the standard cells of a DEF
# Each component gives its master, its status with the place and its orientation. The spares and their ties
# go to a list of their own: they are no base of the count, and no round may change them.
source flow/$level.spares.tcl
proc read_cells {path spares_name} {
  upvar $spares_name spares
  set spares {}
  set file [open $path]
  set text [read $file]
  close $file
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text]
  if {$first < 0 || $last < $first} { error "count_changes.tcl: no COMPONENTS in $path" }
  set section [string range $text [string first ";" $text $first]+1 $last]
  set cells {}
  foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $entry -> name master rest]} continue
    if {![dict exists $::logic_masters $master]} continue
    set place ""
    regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $rest -> x y orient
    if {[info exists x]} { set place [list $x $y $orient] }
    if {[string match $::spare_prefix* $name]} {
      dict set spares $name [list $master $place]
      unset -nocomplain x y orient
      continue
    }
    dict set cells $name [list $master $place]
    unset -nocomplain x y orient
  }
  return $cells
}
set start [read_cells $::env(ECO_START_DEF) start_spares]
set final [read_cells $::env(ECO_FINAL_DEF) final_spares]

# Compare them
set report_lines {}
set added 0
set removed 0
set resized 0
set moved 0
set resized_and_moved 0
set changed_cells 0
dict for {name cell} $final {
  lassign $cell master place
  if {![dict exists $start $name]} {
    incr added
    incr changed_cells
    lappend report_lines "added $name $master"
    continue
  }
  lassign [dict get $start $name] start_master start_place
  # Count a resized cell that legalisation moved under both, as the sign-off's frozen check does
  set changed_here 0
  if {$master ne $start_master} {
    incr resized
    set changed_here 1
    lappend report_lines "resized $name $start_master $master"
  }
  if {$place ne $start_place} {
    incr moved
    if {$changed_here} { incr resized_and_moved }
    set changed_here 1
    lappend report_lines "moved $name $master $start_place $place"
  }
  incr changed_cells $changed_here
}
dict for {name cell} $start {
  if {![dict exists $final $name]} {
    incr removed
    incr changed_cells
    lappend report_lines "removed $name [lindex $cell 0]"
  }
}

# Check the share of changed cells
set cells [dict size $start]
set changed $changed_cells
set share [expr {$cells ? 100.0 * $changed / $cells : 0.0}]
puts [format "changes: %d cells at the start, %d added, %d removed, %d resized, %d moved (%d of them resized too)" \
  $cells $added $removed $resized $moved $resized_and_moved]
puts [format "changes: %d instances changed, %.2f%% of the start's cells (at most %.0f%%)" $changed $share $change_limit]

# Write the report, its counts first
set report [open $::env(ECO_REPORT) w]
puts $report "# $level: changed standard cells from $::env(ECO_START_DEF) to $::env(ECO_FINAL_DEF)"
puts $report [format "# %d cells at the start, %d added, %d removed, %d resized, %d moved (%d of them resized too)" \
  $cells $added $removed $resized $moved $resized_and_moved]
puts $report [format "# %d instances changed, %.2f%% of the start's cells" $changed $share]
foreach line $report_lines { puts $report $line }
close $report
set failures 0

# Check that the spares stand as they were
set spare_changes 0
dict for {name cell} $start_spares {
  if {![dict exists $final_spares $name]} {
    puts "FAIL spare $name was removed"
    incr spare_changes
  } elseif {[dict get $final_spares $name] ne $cell} {
    puts "FAIL spare $name changed: $cell -> [dict get $final_spares $name]"
    incr spare_changes
  }
}
dict for {name cell} $final_spares {
  if {![dict exists $start_spares $name]} {
    puts "FAIL spare $name was added"
    incr spare_changes
  }
}
puts "changes: [dict size $start_spares] spares and ties left out of the count, $spare_changes of them changed"
incr failures $spare_changes
if {!$cells} {
  puts "FAIL no standard cells in $::env(ECO_START_DEF)"
  incr failures
}
if {$share > $change_limit} {
  puts [format "FAIL %.2f%% of the cells changed, over %.0f%%" $share $change_limit]
  incr failures
}

# Check the SLVT share of the result
set slvt 0
dict for {name cell} $final {
  if {[string match *_ASAP7_75t_SL [lindex $cell 0]]} { incr slvt }
}
set total [dict size $final]
set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts [format "changes: %d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt $total $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL SLVT share %.1f%% is over %.0f%%" $slvt_share $slvt_limit]
  incr failures
}

# Report
if {$failures} {
  puts "changes: $level failed ($failures)"
  exit 1
}
puts "changes: $level passed"
