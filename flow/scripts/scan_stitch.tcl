# Scan stitch

source flow/scripts/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set iterm $input
  }
  return ""
}

# Order flops along a loop that starts and ends at the north edge
proc loop_order {flops} {
  if {[llength $flops] < 2} { return $flops }
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $down $up] { lindex $entry 0 }]
}

# Split flops into chains by stripes of x
proc stripes {flops count} {
  set by_x [lmap entry [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]] { lindex $entry 0 }]
  set chains {}
  set total [llength $by_x]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [loop_order [lrange $by_x $first $last]]
  }
  return $chains
}

# Find the net of a port, making one if needed
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Find the net of an output pin, making one if needed
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the ties and buffers that drove a freed net
proc prune {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set next "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} { return }
      if {[string match BUF* $master]} { set next [[$driver findITerm A] getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Group scan flops by clock
set groups [dict create clk {} ring_clk {}]
foreach flop [instances_of SDFH*] {
  set root [clock_root [$flop findITerm CLK]]
  if {![dict exists $groups $root]} { error "scan_stitch.tcl: [$flop getName] is clocked from '$root'" }
  dict lappend groups $root $flop
}
puts "scan flops: [llength [dict get $groups clk]] on clk, [llength [dict get $groups ring_clk]] on ring_clk"

# Plan chains
set chains {}
set index 0
foreach flops [stripes [dict get $groups clk] $scan_main_chains] {
  lappend chains [list $index clk $flops]
  incr index
}
lappend chains [list $scan_ring_chain_index ring_clk [loop_order [dict get $groups ring_clk]]]

# Stitch each chain
set lockup [$db findMaster $lockup_master]
foreach chain $chains {
  lassign $chain index clock flops
  set head [port_net "scan_in\[$index\]"]

  # Free the chain's end
  if {[lindex $scan_tail 0] eq "port"} {
    set tail [$block findBTerm "[lindex $scan_tail 1]\[$index\]"]
  } else {
    set tail [[$block findInst [lindex $scan_tail 1]] findITerm "[lindex $scan_tail 2]\[$index\]"]
  }
  set old [$tail getNet]
  if {$old ne "NULL"} { $tail disconnect }

  # Link the flops
  set previous $head
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN] "scan_link_[$flop getName]"]
  }

  # End in a lock-up latch
  # Hold the chain's last bit through the rising edge, because the next segment sits on another clock tree.
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$index"]
  [$latch findITerm CLK] connect [port_net $clock]
  [$latch findITerm D] connect $previous
  set out [odb::dbNet_create $block "scan_chain_out_$index"]
  [$latch findITerm Q] connect $out
  $tail connect $out
  if {[llength $flops]} {
    lassign [[lindex $flops end] getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
  puts "chain $index on $clock: [llength $flops] flops"

  # Remove ties and buffers left without loads
  prune $old
}
global_connect

save_stage 5_scan_stitch
write_verilog $results/5_scan_stitch.v

# Write a netlist without scan outputs for equivalence
# Drop the scan outputs, because the RTL ties them low and the stitched chains drive them.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $results/5_scan_stitch.no_scan_out.v
