# Scan order by clock leaf

# The net that clocks a register: its leaf
proc scan_leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} { error "scan_order.tcl: [$flop getName] has no clock" }
  return [$net getName]
}

# Find the next chain element behind a net
# Repair may have put buffers or pairs of inverters on a link, so the search runs through them.
proc scan_next {net} {
  set frontier [list $net]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set mterm [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$mterm eq "SI" && [string match SDFH* $master]} { lappend found $inst }
        if {$mterm eq "D" && [string match DLL* $master]} { lappend found $inst }
        if {$mterm eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next_frontier $out }
        }
      }
    }
    set frontier $next_frontier
  }
  if {[llength $found] > 1} { error "scan_order.tcl: [llength $found] scan inputs behind net [[lindex $frontier 0] getName]" }
  return [lindex $found 0]
}

# Trace one chain from its head net to its lock-up latch
proc scan_trace {head} {
  set flops {}
  set net $head
  while 1 {
    set next [scan_next $net]
    if {$next eq ""} { error "scan_order.tcl: chain from [$head getName] breaks after [llength $flops] flops" }
    if {[string match DLL* [[$next getMaster] getName]]} { return [list $flops $next] }
    lappend flops $next
    if {[llength $flops] > 100000} { error "scan_order.tcl: chain from [$head getName] does not end" }
    set net [[$next findITerm QN] getNet]
  }
}

# Place of a chain's head port
proc scan_head_location {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "scan_order.tcl: net [$net getName] has no port"
}

# Reorder every chain whose head is a scan_in port
# Each chain keeps its flops, its scan input and its lock-up latch. A link between two flops on one leaf
# sees no skew and needs no hold buffer, so only the links from one leaf group to the next cross leaves.
proc scan_order_by_leaf {} {
  set block [ord::get_db_block]
  set links_before 0
  set links_after 0
  set length_before 0
  set length_after 0
  set chains 0
  set total 0
  foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    set head [$bterm getNet]
    lassign [scan_trace $head] flops latch
    if {![llength $flops]} continue

    # Group by leaf
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups [scan_leaf_of $flop] $flop
    }

    # Order the groups along the chain's loop by their centres
    # The stitched chain runs down the west half of its stripe and back up the east half, so it ends near
    # its scan output again; the groups keep that loop.
    set xs [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set down {}
    set up {}
    dict for {leaf members} $groups {
      set sx 0
      set sy 0
      foreach flop $members {
        lassign [$flop getLocation] x y
        incr sx $x
        incr sy $y
      }
      set count [llength $members]
      set entry [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
      if {[lindex $entry 1] < $middle} { lappend down $entry } else { lappend up $entry }
    }
    set group_order [concat [lsort -integer -decreasing -index 2 $down] [lsort -integer -increasing -index 2 $up]]

    # Walk each group from the member nearest the last flop
    lassign [scan_head_location $head] px py
    set order {}
    foreach entry $group_order {
      set left [dict get $groups [lindex $entry 0]]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $left {
          lassign [$flop getLocation] x y
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $flop
        lassign [$flop getLocation] px py
      }
    }
    if {[llength $order] != [llength $flops]} { error "scan_order.tcl: chain from [$bterm getName] lost flops" }

    # Count links that cross leaves, before and after
    foreach list [list $flops $order] name {links_before links_after} length {length_before length_after} {
      set previous ""
      lassign [scan_head_location $head] px py
      foreach flop $list {
        set leaf [scan_leaf_of $flop]
        if {$previous ne "" && $leaf ne $previous} { incr $name }
        set previous $leaf
        lassign [$flop getLocation] x y
        set $length [expr {[set $length] + abs($x - $px) + abs($y - $py)}]
        set px $x
        set py $y
      }
    }

    # Restitch: the head feeds the first flop, each flop's QN the next, the last the latch
    set previous $head
    foreach flop $order {
      set si [$flop findITerm SI]
      set old [$si getNet]
      $si disconnect
      $si connect $previous
      scan_prune $old
      set previous [[$flop findITerm QN] getNet]
    }
    set d [$latch findITerm D]
    set old [$d getNet]
    $d disconnect
    $d connect $previous
    scan_prune $old
    lassign [[lindex $order end] getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    incr chains
    incr total [llength $order]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "scan order: $chains chains, $total flops, links across leaves $links_before before, $links_after after"
  puts [format "scan order: link length %.0f um before, %.0f um after" \
    [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
  return [list $links_before $links_after]
}

# Remove buffers and inverters left without loads on a scan link
proc scan_prune {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} return
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
