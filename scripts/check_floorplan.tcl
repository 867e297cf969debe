# Floorplan and scan check

# Read inputs
foreach name {CHECK_LEVEL CHECK_DB TECH_LEF LEF_FILES} {
  if {![info exists ::env($name)]} { error "check_floorplan.tcl: $name is not set" }
}
set level $::env(CHECK_LEVEL)
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_db $::env(CHECK_DB)
# Apply an optional fault to the database in memory
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
source flow/$level.tcl
source flow/$level.spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc um {value} { expr {$value / double($::dbu)} }

# Targets of the specification
set targets {
  l2re_part {utilisation 56 top_layer M6 supply_layer M6 main_chains 8 ring_chains 1}
  l2re_top {utilisation {} top_layer M7 supply_layer M7 main_chains 8 ring_chains 1}
}
set target [dict get $targets $level]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc above {layer limit} {
  expr {[lsearch $::layer_order $layer] > [lsearch $::layer_order $limit]}
}

# Measure utilisation
puts "check: utilisation"
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match *FILLER* [$master getName]] && ![string match *DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "  cells %.0f um2, core %.0f um2, macros %.0f um2, utilisation %.1f%%" $cell_area $core_area $macro_area $utilisation]
set wanted [dict get $target utilisation]
if {$wanted ne ""} {
  if {$target_utilisation != $wanted} { fail "settings aim at $target_utilisation%, the target is $wanted%" }
  # Allow for the clock tree and repair, which add up to 10 points after placement.
  if {$utilisation > $wanted + 2 || $utilisation < $wanted - 12} { fail [format "utilisation %.1f%% is far from %s%%" $utilisation $wanted] }
}

# Check keep-outs around macros
# Legalise in memory first, because global placement leaves cells up to a site over the edge of a keep-out.
puts "check: keep-outs"
detailed_placement
lassign $macro_halo halo_x halo_y
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[um [$box xMax]] > [um [$m xMin]] - $halo_x && [um [$box xMin]] < [um [$m xMax]] + $halo_x &&
        [um [$box yMax]] > [um [$m yMin]] - $halo_y && [um [$box yMin]] < [um [$m yMax]] + $halo_y} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] lies in the keep-out of [$macro getName]" }
    }
  }
}
puts "  $intruders cells in keep-outs"

# Check pin sides
puts "check: pin sides"
set die [$block getDieArea]
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set sides {}
if {$level eq "l2re_part"} {
  lappend sides south $south_pins north $north_pins
} else {
  lappend sides north $north_pins east $east_pins south [lmap prefix $store_prefixes { string cat $prefix * }]
}
set placed_pins 0
foreach {side patterns} $sides {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      incr placed_pins
      if {[side_of $bterm] ne $side} { fail "pin $name is on the [side_of $bterm] edge, not $side" }
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          if {[above [[$shape getTechLayer] getName] [dict get $target top_layer]]} { fail "pin $name is on [[$shape getTechLayer] getName]" }
        }
      }
      break
    }
  }
}
puts "  $placed_pins pins on their edges"

# Check macro placement
puts "check: macros"
if {$level eq "l2re_part"} {
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $bitmap_master} {
      if {[$inst getOrient] ne "MY"} { fail "bitmap SRAM is [$inst getOrient], not MY" }
      if {[$box xMin] != [$core xMin]} { fail "bitmap SRAM is not on the west edge" }
    } elseif {$master eq $tag_master} {
      if {[$inst getOrient] ne "R0"} { fail "tag SRAM is [$inst getOrient], not R0" }
      if {[um [expr {[$core xMax] - [$box xMax]}]] > 0.1} { fail "tag SRAM is not on the east edge" }
    }
  }
} else {
  set parts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros { expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]} }]]
  if {[llength $parts] != 4} { fail "[llength $parts] partitions, not 4" }
  set previous ""
  foreach inst $parts {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient]" }
    if {abs([um [expr {[$box yMin] - [$die yMin]}]] - $partition_gap_south) > 0.5} { fail "[$inst getName] is not $partition_gap_south um above the south edge" }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel > $partition_channel_max || $channel < 0} { fail [format "channel of %.2f um before %s" $channel [$inst getName]] }
    }
    set previous $inst
  }
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $queue_master} continue
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $centre}]
    if {$west && [$inst getOrient] ne "MY" || !$west && [$inst getOrient] ne "R0"} { fail "queue SRAM [$inst getName] does not face the merge" }
  }

  # Check store pins under the partitions
  foreach inst $parts prefix $store_prefixes {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match st_* $pin]} continue
      set bterm [$block findBTerm $prefix[string range $pin 3 end]]
      if {$bterm eq "NULL"} { fail "no port for [$inst getName]/$pin"; continue }
      set offset [um [expr {[[$bterm getBBox] xCenter] - [[$iterm getBBox] xCenter]}]]
      if {abs($offset) > 0.5} { fail [format "%s is %.2f um off %s/%s" [$bterm getName] $offset [$inst getName] $pin] }
    }
  }
}

# Check supply layers
puts "check: routing layers"
if {[above [lindex [split $signal_layers -] end] [dict get $target top_layer]]} { fail "signal layers $signal_layers go above [dict get $target top_layer]" }
if {$supply_pin_layer ne [dict get $target supply_layer]} { fail "supply pins on $supply_pin_layer, not [dict get $target supply_layer]" }
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no supply net $net_name"; continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [above [$layer getName] [dict get $target supply_layer]]} { fail "$net_name has wires on [$layer getName]"; break }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $supply_pin_layer} { fail "$net_name pin on [[$shape getTechLayer] getName]" }
      }
    }
  }
}

# Trace scan chains
puts "check: scan chains"
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other; break } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [[$driver getInst] findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
# List the loads of a net, looking through buffers and pairs of inverters that repair adds
proc loads_through_buffers {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend loads {*}[loads_through_buffers $out $flip] }
    } elseif {!$inverted} {
      lappend loads $iterm
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] { lappend loads $bterm }
  }
  return $loads
}
proc sink_name {object} {
  if {[catch {$object getInst} inst]} { return [$object getName] }
  return "[$inst getName]/[[$object getMTerm] getName]"
}
proc next_scan_load {net} {
  foreach load [loads_through_buffers $net] {
    if {[catch {$load getInst} inst]} continue
    set pin [[$load getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match $::lockup_family $master])} { return $load }
  }
  return ""
}
# Accept any drive of the lock-up latch, because repair may resize it.
set lockup_family "[lindex [split $lockup_master x] 0]x*"
set chain_count [expr {[dict get $target main_chains] + [dict get $target ring_chains]}]
set seen 0
set main_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set clock [expr {$index < [dict get $target main_chains] ? "clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $length < 100000} {
    set load [next_scan_load $net]
    if {$load eq ""} { break }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match $lockup_family $master]} { set ended $inst; break }
    if {[clock_root [$inst findITerm CLK]] ne $clock} { fail "chain $index: [$inst getName] is not on $clock" }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  incr seen $length
  if {$ended eq ""} {
    fail "chain $index does not end in a lock-up latch (stops after $length flops at [expr {$net eq "NULL" ? "an open pin" : [$net getName]}])"
    continue
  }
  if {[clock_root [$ended findITerm CLK]] ne $clock} { fail "chain $index: lock-up latch is not on $clock" }
  set out [[$ended findITerm Q] getNet]
  set end [expr {$level eq "l2re_part" ? "scan_out\[$index\]" : "u_part0/scan_in\[$index\]"}]
  set reaches [expr {$end in [lmap load [loads_through_buffers $out] { sink_name $load }]}]
  if {!$reaches} { fail "chain $index does not reach its segment's end" }
  if {$clock eq "clk"} { lappend main_lengths $length }
  puts "  chain $index on $clock: $length flops"
}
# Spare flops stay out of the chains
set scan_flops [llength [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]] ? $inst : [continue]}
}]]
if {$seen != $scan_flops} { fail "chains hold $seen of $scan_flops scan flops" }
if {[llength $main_lengths] && [tcl::mathfunc::max {*}$main_lengths] - [tcl::mathfunc::min {*}$main_lengths] > 1} { fail "main chains are unbalanced: $main_lengths" }

# Check chains through the partitions
if {$level eq "l2re_top"} {
  for {set index 0} {$index < $chain_count} {incr index} {
    for {set part 0} {$part < 4} {incr part} {
      set net [[[$block findInst u_part$part] findITerm "scan_out\[$index\]"] getNet]
      set next [expr {$part < 3 ? "u_part[expr {$part + 1}]/scan_in\[$index\]" : "scan_out\[$index\]"}]
      set ends [lmap load [loads_through_buffers $net] { sink_name $load }]
      if {$next ni $ends} { fail "chain $index does not run from u_part$part to $next" }
    }
  }
}

# Report
if {$failures} {
  puts "floorplan and scan check: $failures failures"
  exit 1
}
puts "floorplan and scan check: passed"
