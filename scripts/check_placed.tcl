# Placed design gate

# Read inputs
foreach name {CHECK_DB CHECK_SDC TECH_LEF LEF_FILES LIB_FILES} {
  if {![info exists ::env($name)]} { error "check_placed.tcl: $name is not set" }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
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

# Record queries that match nothing
# Wrap each query of the constraints, so that one that finds no object counts as a failure.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::original_QUERY {*}$args]
    if {![llength $found]} { lappend ::empty_queries "QUERY $args" }
    return $found
  }]
}
puts "check: constraints match objects"
read_sdc $::env(CHECK_SDC)
foreach query $empty_queries { fail "constraint matches nothing: $query" }

# Check that every endpoint is constrained
puts "check: timing setup"
with_output_to_variable setup { check_setup -verbose }
foreach line [split $setup \n] {
  if {[string match Warning* $line]} { fail "timing setup: $line" }
}
if {[regexp {\S} $setup]} { puts $setup }

# Check macros
puts "check: macros"
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro $name is rotated ([$inst getOrient])" }
}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}
puts "  [llength $macros] macros"

# Check supply connections
puts "check: supplies"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open
      if {$open <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins are unconnected" }
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no supply net $net_name"; continue }
  if {![llength [$net getBTerms]]} { fail "supply net $net_name has no pins" }
  if {![llength [$net getSWires]]} { fail "supply net $net_name has no grid" }
}

# Check the grid reaches every cell
# Legalise a copy in memory first, because cells off their rows do not yet touch the rails.
detailed_placement
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} { fail "grid of $net_name: $message" }
}

# Report
if {$failures} {
  puts "placed design gate: $failures failures"
  exit 1
}
puts "placed design gate: passed"
