# Clock tree

source flow/scripts/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set_dont_use $dont_use

# Price clock wires on M5
set_wire_rc -clock -layer $clock_wire_layer

# Free the SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks an SRAM well before the registers that
# read it. Each SRAM is hung on a leaf of the register tree once that tree stands.
set sram_clocks {}
foreach inst [instances_of fakeram_*] {
  set iterm [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr $clock_ndr

# Find the leaf nets under a root net
proc is_clock_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}
proc leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} { incr registers }
    }
    if {$driver eq "" || !$registers || ![is_clock_buffer $driver]} continue
    set up $driver
    for {set depth 0} {$depth < 32} {incr depth} {
      set input [[$up findITerm A] getNet]
      if {[$input getName] eq $root} { lappend leaves $net; break }
      set next ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set next [$iterm getInst] }
      }
      if {$next eq "" || ![is_clock_buffer $next]} break
      set up $next
    }
  }
  return $leaves
}

# Hang each SRAM on the nearest leaf of its register tree
dict for {name root} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "clock_tree.tcl: no leaf of $root for $name" }
  $pin connect $best
  puts "sram $name on [$best getName], driver [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Give every gated clock a tree
# The builder leaves small gated nets without a buffer, so each gate that still drives registers directly
# gets one.
foreach gate [instances_of ICG*] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} { incr direct }
  }
  if {!$direct} continue
  set name [string map {\\ "" [ _ ] _ . _} [$gate getName]]
  insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer -buffer_name ${name}_clock_leaf -net_name ${name}_clock_leaf
  puts "gate [$gate getName]: $direct sinks on a new leaf buffer"
}
global_connect

# Order each scan chain by clock leaf, now that the leaves exist
if {[info exists scan_leaf_order] && $scan_leaf_order} {
  source flow/scripts/scan_order.tcl
  scan_order_by_leaf
}

# Legalise the tree
detailed_placement
check_placement

# Time against the built tree
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_figures $reports/cts_clock.rpt
if {[info exists partition_master]} {
  delay_early_partitions $clock_leaf_buffer $balance_tolerance $balance_rounds
}
set tree_wns [sta::worst_slack -max]
set tree_hold [sta::worst_slack -min]
puts "tree: setup WNS [format %.1f $tree_wns] ps, hold WNS [format %.1f $tree_hold] ps before repair"

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
size_up_clock_leaves $clock_leaf_sizes $clock_leaf_slew
detailed_placement
check_placement
estimate_parasitics -placement

# Report
report_timing_figures $reports cts
report_clock_figures $reports/cts_clock.rpt
save_stage 7_clock_tree
