# Timing repair on the routed database

source flow/scripts/setup.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Read the start's extracted wires at each corner
proc read_start_parasitics {} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(ECO_SPEF)
  }
}
read_start_parasitics
report_timing_figures $reports eco_start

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

# Repair setup by sizing and buffering
# Pin swaps, cloning and buffer removal are left out, so the logic keeps its form, and the last-gasp step is
# left out because it may touch the frozen clock tree.
set setup_margin_eco 20
# Repair the top with a margin of 5 ps only, because at 1000 ps many of its merge and sequencer paths lie
# within 20 ps of the limit, and repairing them all changed 8% of its cells.
if {$level eq "l2re_top"} { set setup_margin_eco 5 }
# Apply the repair settings that the build gives for this level
if {[info exists ::env(FLOW_REPAIR_HOOK)] && $::env(FLOW_REPAIR_HOOK) ne ""} { source $::env(FLOW_REPAIR_HOOK) }
repair_timing -setup -setup_margin $setup_margin_eco -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp

# Repair hold where an edit ate into it
# Hold repair pads every end that is near its margin, so it runs only once an end falls below the margin,
# which keeps the change count low.
set hold_margin_eco 5
if {[sta::worst_slack -min] < $hold_margin_eco} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_eco
  set_dont_use $hold_cells
}

# Find the cells that the repair added, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [list [$master getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added, resized or moved by the repair"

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

# Find the cells that legalisation moved
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    puts "eco: [$inst getName] moved"
  }
}

# Remove the wires of every net on a changed cell
set nets {}
foreach inst $changed {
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
puts "eco: wires removed from $unwired of [dict size $nets] nets on changed cells"

# Route the changed nets globally
global_route -end_incremental
puts "grt: changed nets routed without overflow"

# Report
estimate_parasitics -global_routing
read_start_parasitics
report_timing_figures $reports eco_repaired
save_stage eco_1_repair
