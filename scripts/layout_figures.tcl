# Utilisation, channels and threshold mix of a routed level

# Read inputs
foreach name {CHECK_LEVEL CHECK_DB TECH_LEF LEF_FILES} {
  if {![info exists ::env($name)]} { error "layout_figures.tcl: $name is not set" }
}
set level $::env(CHECK_LEVEL)
source flow/$level.spares.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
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
puts "figures: $level from $::env(CHECK_DB)"

# Limits of the specification
set utilisation_target 56.0
set utilisation_band 2.0
set channel_limit 10.0
set slvt_limit 28.0

# Sort the instances
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
set spares 0
set cells 0
set slvt 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {![string match fakeram_* $name]} { lappend partitions $inst }
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  # Spares and their ties count in the utilisation, not in the SLVT share of the working cells
  if {[string match $spare_prefix* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}

# Check utilisation of the partition
# Standard cells count with taps and the clock tree, without fill and decap, over the core less the SRAMs.
set utilisation [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set without [expr {100.0 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]
puts [format "figures: cells %.1f um2, core %.1f um2, macros %.1f um2, utilisation %.1f%%" $cell_area $core_area $macro_area $utilisation]
puts [format "figures: %d spares and ties, %.1f um2, utilisation %.1f%% without them" $spares $spare_area $without]
if {$level eq "l2re_part" && abs($utilisation - $utilisation_target) > $utilisation_band} {
  fail [format "utilisation %.1f%% is not within %.0f points of %.0f%%" $utilisation $utilisation_band $utilisation_target]
}

# Check channels between partitions
if {$level eq "l2re_top"} {
  if {[llength $partitions] != 4} { fail "[llength $partitions] partitions found, 4 expected" }
  set row [lsort -integer -index 1 [lmap inst $partitions { list $inst [[$inst getBBox] xMin] }]]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [lindex $row [expr {$i - 1}] 0]
    set east [lindex $row $i 0]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    puts [format "figures: channel %s to %s %.2f um" [$west getName] [$east getName] $channel]
    if {$channel > $channel_limit || $channel <= 0} {
      fail [format "channel between %s and %s is %.2f um" [$west getName] [$east getName] $channel]
    }
  }
}

# Check the SLVT share of cells
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "figures: %d of %d cells SLVT, %.1f%%" $slvt $cells $share]
if {!$cells} { fail "no standard cells found" }
if {$share > $slvt_limit} { fail [format "SLVT share %.1f%% is over %.0f%%" $share $slvt_limit] }

# Report
if {$failures} {
  puts "figures: $level failed ($failures)"
  exit 1
}
puts "figures: $level passed"
