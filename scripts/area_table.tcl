# Cell area by unit and kind

# Read inputs
foreach name {CHECK_DB AREA_OUT TECH_LEF LEF_FILES} {
  if {![info exists ::env($name)]} { error "area_table.tcl: $name is not set" }
}
set final_db $::env(CHECK_DB)
if {![file isfile $final_db]} { error "area_table.tcl: no database $final_db" }
if {[info exists ::env(AREA_STAGES)]} {
  set stage_dir $::env(AREA_STAGES)
} else {
  set stage_dir [file dirname [file dirname $final_db]]
}
set out_dir $::env(AREA_OUT)
file mkdir $out_dir
set started [clock milliseconds]
interp recursionlimit {} 20000
puts "area: $final_db"

# Units and kinds, in table order
set units {
  store_input coalescing_buffer victim_buffer first_pass summary_update set_vector walker
  record_fifo sram_arbiter registers ring_node reset_sync glue spare physical
}
set kinds {
  register lockup clock_gate logic clock_tree
  repair_global_place repair_detail_place repair_clock_tree repair_global_route
  port_buffer hold_scan hold_function spare tap
}
set kind_titles {
  register regs lockup lock-up clock_gate ICG logic logic clock_tree tree
  repair_global_place "rep gpl" repair_detail_place "rep dpl" repair_clock_tree "rep cts"
  repair_global_route "rep grt" port_buffer ports hold_scan "hold scan" hold_function "hold func" spare spares tap taps
}

# Name the unit of each hierarchy, partition-level register and port
# The partition-level walk_* registers hold the captured command for the walk, so they count with the walker.
set name_units {
  u_store_input store_input
  u_buffer coalescing_buffer
  u_victim victim_buffer
  u_first_pass first_pass
  u_summary summary_update
  u_set_vector set_vector
  u_walker walker
  walk_* walker
  u_record_fifo record_fifo
  u_arbiter sram_arbiter
  u_registers registers
  u_ring_node ring_node
  u_reset_sync reset_sync
  u_ring_reset_sync reset_sync
  cmd_ready_q glue
  epoch_q glue
}
set output_units {
  st_ready store_input
  cmd_ready glue
  rec_* record_fifo
  ring_* ring_node
  scan_out* glue
}
set input_units {
  st_* store_input
  cmd_* walker
  rec_credit record_fifo
  ring_clk glue
  ring_rst_n reset_sync
  ring_* ring_node
  node_id* registers
  scan_* glue
  clk glue
  rst_n reset_sync
}
# The arbiter drives every SRAM input, and the summary update reads both SRAMs.
set sram_input_unit sram_arbiter
set sram_output_unit summary_update

proc match_unit {table name what} {
  foreach {pattern unit} $table {
    if {[string match $pattern $name]} { return $unit }
  }
  error "area_table.tcl: no unit for $what $name"
}

proc name_unit {name} {
  if {![regexp {^([A-Za-z][A-Za-z0-9_]*)[.$\\\[]} $name -> head]} { return "" }
  return [match_unit $::name_units $head instance]
}

proc master_class {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  foreach {pattern class} {
    TAPCELL* tap FILLER* fill DECAP* fill ICG* gate SDFH* flop DFF* flop DLL* latch TIE* tie
    BUF* buffer INV* buffer CKINV* buffer HB* buffer
  } {
    if {[string match $pattern $name]} { return $class }
  }
  return logic
}

# Collect the instance names of each stage
# A cell was added by the first stage from which its name stays to the end.
set stages {
  3_scan_swap netlist
  4_global_place global_place
  5_scan_stitch scan_stitch
  6_detail_place detail_place
  7_clock_tree clock_tree
  8_global_route global_route
  9_detail_route detail_route
}
foreach {stage label} $stages {
  set path [file join $stage_dir $stage.odb]
  if {![file isfile $path]} { error "area_table.tcl: no stage database $path" }
  read_db $path
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  set stage_names($label) $names
  puts "area: stage $stage, [dict size $names] instances"
  ord::clear
}

# Read the routed database
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_db $final_db
# Apply an optional fault to the database in memory
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Sort the instances
# The total counts as the utilisation figure does: every standard cell with taps and tree, fill excluded.
set total_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [master_class $master]
  if {$class in {macro fill}} continue
  set name [$inst getName]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set total_area [expr {$total_area + $cell_area}]
  set origin final
  foreach label [lreverse [dict values $stages]] {
    if {![dict exists $stage_names($label) $name]} break
    set origin $label
  }
  set instance($name) $inst
  set class_of($name) $class
  set area_of($name) $cell_area
  set origin_of($name) $origin
  if {$class eq "tap"} {
    set unit_of($name) physical
  } elseif {[string match spare_* $name]} {
    set unit_of($name) spare
  } else {
    set unit_of($name) [name_unit $name]
  }
  lappend cells $name
}
puts [format "area: %d cells, %.1f um2 with taps, fill excluded" [llength $cells] $total_area]

# Link each cell to its loads and drivers
# A named cell (register, clock gate, tie) or an SRAM pin or a port ends a path and gives its unit, every
# other cell passes the path on.
foreach name $cells {
  set forward_keys($name) {}
  set forward_cells($name) {}
  set backward_keys($name) {}
  set backward_cells($name) {}
  set scan_load($name) 0
  set other_load($name) 0
  set clock_load($name) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set sources {}
  set sinks {}
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set key [list key $name/$pin]
      if {[$iterm isOutputSignal]} {
        lappend sources [concat $key $sram_output_unit]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [concat $key $sram_input_unit]
      }
      continue
    }
    if {![info exists class_of($name)]} continue
    if {$unit_of($name) ne ""} {
      set anchor($name) 1
      set entry [list key $name $unit_of($name)]
    } else {
      set entry [list cell $name]
    }
    if {[$iterm isOutputSignal]} {
      lappend sources $entry
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $entry
      lappend pins [list $class_of($name) $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list key port/$port [match_unit $output_units $port "output port"]]
      lappend pins [list port $port]
    } else {
      lappend sources [list key port/$port [match_unit $input_units $port "input port"]]
    }
  }
  set scan 0
  set other 0
  set clock 0
  foreach pin $pins {
    lassign $pin class pin_name
    if {($class eq "flop" && $pin_name eq "SI") || ($class eq "latch" && $pin_name eq "D")} {
      incr scan
    } elseif {$class ne "buffer"} {
      incr other
    }
    if {$class in {flop gate} && $pin_name eq "CLK"} { incr clock }
  }
  foreach source $sources {
    if {[lindex $source 0] ne "cell"} continue
    set name [lindex $source 1]
    incr scan_load($name) $scan
    incr other_load($name) $other
    incr clock_load($name) $clock
    foreach sink $sinks {
      if {[lindex $sink 0] eq "cell"} {
        lappend forward_cells($name) [lindex $sink 1]
      } else {
        lappend forward_keys($name) [lindex $sink 1] [lindex $sink 2]
      }
    }
  }
  foreach sink $sinks {
    if {[lindex $sink 0] ne "cell"} continue
    set name [lindex $sink 1]
    foreach source $sources {
      if {[lindex $source 0] eq "cell"} {
        lappend backward_cells($name) [lindex $source 1]
      } else {
        lappend backward_keys($name) [lindex $source 1] [lindex $source 2]
      }
    }
  }
}

# Find the first named cells, SRAM pins and ports reached
proc reach {direction name} {
  upvar #0 ${direction}_memo memo ${direction}_keys keys ${direction}_cells next_cells
  if {[info exists memo($name)]} { return $memo($name) }
  set memo($name) {}
  set found [dict create {*}$keys($name)]
  foreach next [lsort -unique $next_cells($name)] {
    set found [dict merge $found [reach $direction $next]]
  }
  set memo($name) $found
  return $found
}

proc votes {found} {
  set count [dict create]
  dict for {key unit} $found { dict incr count $unit }
  return $count
}

proc leaders {count} {
  set best 0
  set tied {}
  dict for {unit number} $count {
    if {$number > $best} {
      set best $number
      set tied [list $unit]
    } elseif {$number == $best} {
      lappend tied $unit
    }
  }
  return $tied
}

# Attribute every unnamed cell by the majority of what it drives, then by what drives it
set rule_counts [dict create]
set unattributed {}
foreach name $cells {
  if {$unit_of($name) ne ""} continue
  set forward [leaders [votes [reach forward $name]]]
  if {[llength $forward] == 1} {
    set unit_of($name) [lindex $forward 0]
    dict incr rule_counts fanout
    continue
  }
  set backward_votes [votes [reach backward $name]]
  if {[llength $forward] > 1} {
    set best ""
    set best_number -1
    foreach unit [lsort -command {apply {{a b} {expr {[lsearch $::units $a] - [lsearch $::units $b]}}}} $forward] {
      set number [expr {[dict exists $backward_votes $unit] ? [dict get $backward_votes $unit] : 0}]
      if {$number > $best_number} {
        set best $unit
        set best_number $number
      }
    }
    set unit_of($name) $best
    dict incr rule_counts "fanout tie, fanin"
    continue
  }
  set backward [leaders $backward_votes]
  if {[llength $backward]} {
    set unit_of($name) [lindex [lsort -command {apply {{a b} {expr {[lsearch $::units $a] - [lsearch $::units $b]}}}} $backward] 0]
    dict incr rule_counts fanin
    continue
  }
  set unit_of($name) unattributed
  lappend unattributed $name
}
dict for {rule number} $rule_counts { puts "area: $number cells attributed by $rule" }
puts "area: [llength $unattributed] cells not attributed"

# Follow a hold buffer's output through buffers to its pins
proc hold_loads {name} {
  set scan $::scan_load($name)
  set other $::other_load($name)
  foreach next [lsort -unique $::forward_cells($name)] {
    if {$::class_of($next) ne "buffer"} continue
    lassign [hold_loads $next] more_scan more_other
    incr scan $more_scan
    incr other $more_other
  }
  list $scan $other
}

# Give each cell its kind
set mixed_hold 0
foreach name $cells {
  set class $class_of($name)
  set origin $origin_of($name)
  if {$class eq "tap"} {
    set kind tap
  } elseif {$unit_of($name) eq "spare"} {
    set kind spare
  } elseif {$class eq "gate"} {
    set kind clock_gate
  } elseif {$class eq "flop"} {
    set kind register
  } elseif {$class eq "latch" || [string match scan_lockup_* $name]} {
    set kind lockup
  } elseif {$class eq "tie"} {
    set kind logic
  } elseif {[string match clkbuf_* $name] || [string match *_clock_leaf $name] || [string match *_clock_delay $name]} {
    set kind clock_tree
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind port_buffer
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    lassign [hold_loads $name] scan other
    set kind [expr {$scan ? "hold_scan" : "hold_function"}]
    if {$scan && $other} { incr mixed_hold }
  } elseif {$origin eq "netlist"} {
    set kind logic
  } elseif {$origin in {global_place detail_place clock_tree global_route}} {
    set kind repair_$origin
  } else {
    error "area_table.tcl: no kind for $name ([[$instance($name) getMaster] getName], added at $origin)"
  }
  set kind_of($name) $kind
}
if {$mixed_hold} { puts "area: $mixed_hold hold buffers on scan links also drive other pins, counted as scan" }

# Check clock pins for buffers outside the tree
set stray 0
foreach name $cells {
  if {$class_of($name) eq "buffer" && $kind_of($name) ne "clock_tree" && $clock_load($name)} { incr stray }
}
puts "area: $stray buffers outside the tree drive clock pins"

# Write every cell
set sums [dict create]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tmaster\tunit\tkind\tx0\ty0\tx1\ty1\tarea_um2"
foreach name [lsort $cells] {
  set box [$instance($name) getBBox]
  puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.6f" $name [[$instance($name) getMaster] getName] \
    $unit_of($name) $kind_of($name) [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $area_of($name)]
  dict set sums $unit_of($name) $kind_of($name) [expr {[dict exists $sums $unit_of($name) $kind_of($name)] ? \
    [dict get $sums $unit_of($name) $kind_of($name)] + $area_of($name) : $area_of($name)}]
}
close $table

# Format a reStructuredText simple table
proc rst_table {header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach line [concat [list $header] [list RULE] $rows [list RULE]] {
    if {$line eq "RULE"} { lappend lines $rule; continue }
    set text {}
    set i 0
    foreach cell $line {
      set width [lindex $widths $i]
      if {$i} {
        lappend text [format "%${width}s" $cell]
      } else {
        lappend text [format "%-${width}s" $cell]
      }
      incr i
    }
    lappend lines [string trimright [join $text "  "]]
  }
  return [join $lines \n]
}

proc figure {value} {
  if {abs($value) < 0.05} { return "" }
  format %.1f $value
}

# Tabulate units against kinds
set row_units [concat $units [expr {[llength $unattributed] ? "unattributed" : ""}]]
set header [list unit]
foreach kind $kinds { lappend header [dict get $kind_titles $kind] }
lappend header total
set rows {}
set column_sums [dict create]
foreach unit $row_units {
  set row [list $unit]
  set unit_total 0.0
  foreach kind $kinds {
    set value [expr {[dict exists $sums $unit $kind] ? [dict get $sums $unit $kind] : 0.0}]
    lappend row [figure $value]
    set unit_total [expr {$unit_total + $value}]
    dict set column_sums $kind [expr {[dict exists $column_sums $kind] ? [dict get $column_sums $kind] + $value : $value}]
  }
  lappend row [format %.1f $unit_total]
  lappend rows $row
}
set summed 0.0
set row [list total]
foreach kind $kinds {
  lappend row [format %.1f [dict get $column_sums $kind]]
  set summed [expr {$summed + [dict get $column_sums $kind]}]
}
lappend row [format %.1f $summed]
lappend rows $row
set unit_table [rst_table $header $rows]

# Check that the table holds the whole cell area
set failures 0
if {abs($summed - $total_area) > 1e-6} {
  puts [format "FAIL kinds add up to %.6f um2, cell area is %.6f um2" $summed $total_area]
  incr failures
}

# Note units without cells of their own
set empty_units {}
foreach unit $units {
  if {![dict exists $sums $unit]} { lappend empty_units $unit }
}

# Split the repair by step into buffers and gates
set steps {repair_global_place repair_detail_place repair_clock_tree repair_global_route}
set split [dict create]
foreach name $cells {
  if {$kind_of($name) ni $steps} continue
  set part [expr {$class_of($name) eq "buffer" ? "buffers" : "gates"}]
  dict incr split "$kind_of($name) $part count"
  set key "$kind_of($name) $part area"
  dict set split $key [expr {[dict exists $split $key] ? [dict get $split $key] + $area_of($name) : $area_of($name)}]
}
set rows {}
foreach kind $steps {
  set row [list [dict get $kind_titles $kind]]
  foreach part {buffers gates} {
    foreach field {count area} {
      set key "$kind $part $field"
      set value [expr {[dict exists $split $key] ? [dict get $split $key] : 0}]
      lappend row [expr {$field eq "count" ? $value : [format %.1f $value]}]
    }
  }
  lappend rows $row
}
set split_table [rst_table {step "buffers, inverters" um2 "remapped gates" um2} $rows]

# Name the largest group of registers in a set
proc register_groups {found} {
  set groups [dict create]
  dict for {key unit} $found {
    regsub {\$.*$} $key {} base
    regsub -all {\\} $base {} base
    regsub -all {\[[0-9]+\]} $base {[*]} group
    dict lappend groups $group [regexp -all -inline {[0-9]+(?=\])} $base]
  }
  if {![dict size $groups]} { return "none" }
  set best ""
  dict for {group members} $groups {
    if {$best eq "" || [llength $members] > [llength [dict get $groups $best]]} { set best $group }
  }
  # Keep each index that every member of the group shares
  set members [dict get $groups $best]
  set name ""
  set position 0
  foreach piece [split [string map {{[*]} \x01} $best] \x01] {
    if {$position > 0} {
      set values [lsort -unique [lmap member $members { lindex $member [expr {$position - 1}] }]]
      append name [expr {[llength $values] == 1 ? "\[[lindex $values 0]\]" : {[*]}}]
    }
    append name $piece
    incr position
  }
  return "$name ([llength $members] of [dict size $found])"
}

# Find the nets that carry most repair buffers
proc added_buffer {name} {
  expr {$::class_of($name) eq "buffer" && $::origin_of($name) ne "netlist" && $::kind_of($name) ne "clock_tree"}
}
set roots [dict create]
foreach name $cells {
  if {$kind_of($name) ni $steps || $class_of($name) ne "buffer"} continue
  set current $name
  set root ""
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$instance($current) findITerm A] getNet]
    if {$net eq "NULL"} { error "area_table.tcl: $current has an open input" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      set root [list "port [lindex $ports 0]" [$net getName] [match_unit $input_units [lindex $ports 0] "input port"]]
      break
    }
    set source [[$driver getInst] getName]
    if {[info exists class_of($source)] && [added_buffer $source]} {
      set current $source
      continue
    }
    set source_unit [expr {[info exists unit_of($source)] ? $unit_of($source) : $sram_output_unit}]
    set root [list "$source/[[$driver getMTerm] getName]" [$net getName] $source_unit]
    break
  }
  if {$root eq ""} { error "area_table.tcl: no driver found behind $name" }
  dict incr root_count $root
  dict set roots $root [expr {[dict exists $roots $root] ? [dict get $roots $root] + $area_of($name) : $area_of($name)}]
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $roots]
set rows {}
set listed 0.0
foreach {root value} [lrange $ranked 0 29] {
  lassign $root pin net unit
  set found [dict create]
  foreach iterm [[$block findNet $net] getITerms] {
    set load [[$iterm getInst] getName]
    if {![$iterm isInputSignal] || ![info exists class_of($load)]} continue
    if {[info exists anchor($load)]} {
      dict set found $load $unit_of($load)
    } else {
      set found [dict merge $found [reach forward $load]]
    }
  }
  lappend rows [list $pin $net $unit [dict get $root_count $root] [format %.2f $value] [register_groups $found]]
  set listed [expr {$listed + $value}]
}
set root_table [rst_table {"driver pin" net unit buffers um2 "first registers reached"} $rows]
set repair_buffer_area 0.0
dict for {root value} $roots { set repair_buffer_area [expr {$repair_buffer_area + $value}] }

# Report
set report [open $out_dir/summary.rst w]
foreach channel [list stdout $report] {
  puts $channel "Cell area of [$block getName] by unit and kind (um2), from $final_db"
  puts $channel ""
  puts $channel [join {
    "Cells are all standard cells with taps and the clock tree, fill excluded, as in the utilisation figure."
    "Registers, clock gates and ties take the unit of their hierarchical name. The partition's walk_*"
    "registers count with the walker, cmd_ready_q and epoch_q with the glue. Any other cell takes the unit"
    "that holds most of the first registers, clock gates, SRAM inputs (arbiter) and output ports that it"
    "reaches forward through unnamed cells. Where units tie, the one that holds most of the cell's first"
    "drivers wins, traced back the same way to registers, SRAM outputs (summary update) and input ports, and"
    "a cell that reaches nothing forward takes the majority of its drivers. Lock-up latches reach only the"
    "scan outputs, so they count with the glue. A hold buffer is on a scan link when its output reaches a"
    "scan input (SI, or D of a lock-up latch) through buffers. The step that added a cell is the first"
    "stage database from which its name stays to the end."
  } \n]
  foreach unit $empty_units {
    puts $channel "The $unit unit has no register or clock gate of its own, so its logic counts with the units it feeds."
  }
  puts $channel ""
  puts $channel $unit_table
  puts $channel ""
  puts $channel "Repair by step, buffers and remapped gates"
  puts $channel ""
  puts $channel $split_table
  puts $channel ""
  puts $channel [format "Drivers behind most repair buffers (%.1f of %.1f um2 of repair buffers shown)" $listed $repair_buffer_area]
  puts $channel ""
  puts $channel "Each buffer or inverter of the repair steps is traced back through buffers added by layout to the"
  puts $channel "first other driver. The last column names the largest group of registers that the driver's net reaches."
  puts $channel ""
  puts $channel $root_table
  puts $channel ""
}
close $report
if {[llength $unattributed]} {
  set list [open $out_dir/unattributed.txt w]
  puts $list [join $unattributed \n]
  close $list
}
puts [format "area: total %.1f um2, without taps %.1f um2, in %.1f s" $summed \
  [expr {$summed - [dict get $column_sums tap]}] [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$failures} {
  puts "area: failed ($failures)"
  exit 1
}
puts "area: written to $out_dir"
