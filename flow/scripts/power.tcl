# Supply sources and static drop of the top

source flow/scripts/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set final $results/final

# Find the feed points
# The chip's grid crosses the top with straps on the layer above its top straps, every chip_strap_pitch um,
# so each supply is fed where one of those lines meets one of its own top straps.
set points [open $final/power_sources.txt w]
set table [open $final/power_sources.toml w]
puts $table "# Top-level supply feed points, written by flow/scripts/power.tcl (make power-l2re_top); do not edit"
puts $table "# They lie where the chip's M8 lines, every $chip_strap_pitch um from y = $chip_strap_offset um, cross the top's $supply_pin_layer straps."
puts $table "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sources {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_pin_layer} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set y0 [expr {[$wire yMin] / double($dbu)}]
      set y1 [expr {[$wire yMax] / double($dbu)}]
      for {set y [expr {$chip_strap_offset}]} {$y <= $y1} {set y [expr {$y + $chip_strap_pitch}]} {
        if {$y >= $y0} { lappend sources [list $x $y] }
      }
    }
  }
  if {![llength $sources]} { error "power.tcl: no $supply_pin_layer strap of $net_name meets the chip's grid" }
  set vsrc [open $reports/$net_name.vsrc w]
  set voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  foreach point $sources {
    lassign $point x y
    puts $points [format "%s %s %.3f %.3f" $net_name $supply_pin_layer $x $y]
    puts $vsrc [format "%.3f, %.3f, %.3f, %.2f" $x $y $source_size $voltage]
  }
  close $vsrc
  puts $table "sources.$net_name = \[[join [lmap point $sources { format {["%s", %.3f, %.3f]} $supply_pin_layer {*}$point }] {, }]\]"
  puts "power: $net_name fed at [llength $sources] points on $supply_pin_layer"
}
close $points
close $table

# Analyse the static drop at the slow corner's supply
# This counts the cells' own power from their libraries, so it is an estimate beside sign-off's, which runs
# the testbench's workload and adds each SRAM's power.
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $reports/$net_name.vsrc -error_file $reports/$net_name.grid_errors.rpt
}
