# Timing repair of revision C0 on a routed database
#
# A C0 round starts from the routed database of the revision before it (B0, or C0's previous round), reads its
# extracted wires at the slow and fast corner and the C0 constraints, and mends setup by threshold swaps and
# sizing of cells that stand on failing paths. The SLVT cells are loaded in this stage only, so earlier
# revisions never see them. Hold is repaired afterwards with the hold cells where an edit ate into it.

source flow/scripts/setup.tcl
set block [ord::get_db_block]

# Add the SLVT cells to a database that holds only the RVT and LVT ones
# The database keeps the libraries that it was built with, so the SLVT LEF is read into it here, and its
# cells are freed from the dont-use mark that they got while they had no LEF; the level's own dont-use list
# is then set again.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(C0_SLVT_LEF)
}
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set reports $::env(FLOW_REPORTS)
set round $::env(C0_ROUND)
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Moves and margin of the round
# The profile of B0 against the C0 constraints (run record g1) found the failing paths built mostly of LVT
# cells that are already sized for B0, with their logic shared by hundreds of endpoints. Threshold swaps
# change no footprint, so they move no cell and no wire; sizing comes second. Buffering would add instances
# to the change count and is left out, and so are pin swaps, clones and buffer removal, which change the
# logic's form, and the last step of the repair, which may touch the frozen clock tree.
set moves $::env(C0_MOVES)
set setup_margin_eco $::env(C0_SETUP_MARGIN)
set hold_margin_eco 5

# Read the start's extracted wires at each corner
proc read_start_parasitics {} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(ECO_SPEF)
  }
}
read_start_parasitics
report_timing_figures $reports c0_${round}_start

# Record every standard cell as it stands
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take out fill
remove_fillers

# Open the global routes for incremental edits
# Nets that the repair leaves alone keep their extracted wires, and changed nets are priced on their
# global routes.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
estimate_parasitics -global_routing
read_start_parasitics

# Threshold swaps on failing paths
# Each pass finds the worst path to every endpoint under the margin at the slow corner and scores each
# combinational cell on those paths by the sum of their misses. The highest scores go to SLVT first, since
# one swap there mends many endpoints: the record FIFO's write data, for one, fans out from a single cone to
# over 800 register inputs. Registers stay as they are: swapping the start registers of
# failing paths (trial g7) gained no setup and cost hold buffers. So do clock gates and cells kept from the
# repair. A swap keeps footprint and pins, so no cell moves and no wire changes.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} twin]} { return "" }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
  return $twin
}

proc swap_pass {margin limit} {
  set scene [[lindex [sta::scenes] 0] name]
  set ends [find_timing_paths -path_delay max -scene $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $margin]
  set shared {}
  foreach end $ends {
    # Weigh each path by how far it misses the margin, so cells on the worst paths come first among equally
    # shared ones
    set weight [expr {$margin - [get_property $end slack]}]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      if {[[$inst getMaster] isSequential]} continue
      if {![dict exists $shared $name]} { dict set shared $name 0.0 }
      dict set shared $name [expr {[dict get $shared $name] + $weight}]
    }
  }
  set ranked [lsort -real -decreasing -stride 2 -index 1 $shared]
  set swapped 0
  foreach {name score} $ranked {
    if {$swapped >= $limit} break
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[is_dont_use $master]} continue
    set twin [slvt_twin $master]
    if {$twin eq ""} continue
    replace_cell [get_cells $name] $twin
    incr swapped
  }
  return [list [llength $ends] $swapped]
}

proc is_dont_use {master} {
  foreach pattern $::dont_use {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

set swap_total 0
set swap_limit $::env(C0_SWAP_LIMIT)
set swap_step $::env(C0_SWAP_STEP)
while {$swap_total < $swap_limit} {
  lassign [swap_pass $setup_margin_eco [expr {min($swap_step, $swap_limit - $swap_total)}]] ends swapped
  incr swap_total $swapped
  puts [format "swap: %d ends under %.1f ps, %d cells to SLVT (%d in all), WNS %.1f ps, TNS %.1f ps" $ends \
    $setup_margin_eco $swapped $swap_total [sta::worst_slack -max] [sta::total_negative_slack -max]]
  if {!$ends || !$swapped} break
}

# Repair setup
# A round with no moves named makes threshold swaps only.
if {[llength $moves]} {
  if {[info exists ::env(FLOW_REPAIR_HOOK)] && $::env(FLOW_REPAIR_HOOK) ne ""} { source $::env(FLOW_REPAIR_HOOK) }
  repair_timing -setup -setup_margin $setup_margin_eco -sequence $moves -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
}

# Repair hold where an edit ate into it
if {[sta::worst_slack -min] < $hold_margin_eco} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_eco
  set_dont_use $hold_cells
}

# Find the cells that the repair added, resized or moved
set changed {}
set swapped 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed $inst
    incr added
    continue
  }
  lassign [dict get $start $name] old_master old_location old_orient
  if {$old_master ne [$master getName]} {
    # A master of the same function and size in another flavour is a threshold swap
    regsub {_ASAP7_75t_[RLS]+L?$} $old_master {} old_base
    regsub {_ASAP7_75t_[RLS]+L?$} [$master getName] {} new_base
    if {$old_base eq $new_base} { incr swapped } else { incr resized }
  }
  if {[dict get $start $name] ne [list [$master getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells changed by the repair: $swapped threshold swaps, $resized resized, $added added"

# Legalise the changed cells around the others
# Every other placed cell is locked for the legaliser and placed again afterwards, so only the repair's
# cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Whether two masters have their pins in the same shapes
proc same_pins {a b} {
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set boxes_a {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes_a [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set boxes_b {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes_b [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes_a] ne [lsort $boxes_b]} { return 0 }
  }
  return 1
}

# Remove the wires of every net on a cell whose footprint or place changed
# A threshold swap keeps the cell's pins where they were, so its nets keep their wires.
set nets {}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] old_master old_location old_orient
    set old [[ord::get_db] findMaster $old_master]
    set master [$inst getMaster]
    if {$old ne "NULL" && [$old getWidth] == [$master getWidth] && $old_location eq [$inst getLocation] \
        && $old_orient eq [$inst getOrient] && [same_pins $old $master]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
set unwired 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: wires removed from $unwired of [dict size $nets] nets on moved or resized cells"

# Route the changed nets globally
global_route -end_incremental
puts "grt: changed nets routed without overflow"

# Report
estimate_parasitics -global_routing
read_start_parasitics
report_timing_figures $reports c0_${round}_repaired
save_stage c0_${round}_repair
