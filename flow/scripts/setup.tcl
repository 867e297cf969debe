# Stage set-up

# Read settings
foreach name {FLOW_LEVEL FLOW_RESULTS FLOW_SDC FLOW_THREADS TECH_LEF LEF_FILES LIB_FILES KIT_RC KIT_TRACKS} {
  if {![info exists ::env($name)]} { error "setup.tcl: $name is not set" }
}
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)

# Read kit
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
# Read timing libraries, both corners where the stage repairs hold
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Load design
if {[info exists ::env(FLOW_NETLIST)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
} else {
  read_db $::env(FLOW_INPUT)
}
if {[info exists ::env(FLOW_TREE_BUILT)]} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC)

# Find instances by master
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Find ports by name patterns
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $name; break }
    }
  }
  return [lsort -dictionary $found]
}

# Keep cells out of a macro's halo
proc keep_out {inst halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set die [$block getDieArea]
  set x0 [expr {max([$die xMin], [$box xMin] - round($halo_x * $dbu))}]
  set y0 [expr {max([$die yMin], [$box yMin] - round($halo_y * $dbu))}]
  set x1 [expr {min([$die xMax], [$box xMax] + round($halo_x * $dbu))}]
  set y1 [expr {min([$die yMax], [$box yMax] + round($halo_y * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}

# Save a checkpoint
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "saved $::results/$name"
}

# Report slack of a stage
proc report_timing_figures {reports stage} {
  report_checks -path_delay max -group_path_count 20 -format end > $reports/${stage}_setup_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $reports/${stage}_hold_ends.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  set figures [open $reports/${stage}_figures.txt w]
  puts $figures "setup_wns_ps [format %.1f $wns]"
  puts $figures "setup_tns_ps [format %.1f $tns]"
  puts $figures "hold_wns_ps [format %.1f $hold]"
  puts $figures "hold_tns_ps [format %.1f $hold_tns]"
  close $figures
  puts "$stage: setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $hold] ps, TNS [format %.1f $hold_tns] ps"
}

# Report skew and insertion delay of every clock at each corner
proc report_clock_figures {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      with_output_to_variable skew { report_clock_skew -setup -clocks $clock -scenes $corner -digits 1 }
      with_output_to_variable hold_skew { report_clock_skew -hold -clocks $clock -scenes $corner -digits 1 }
      with_output_to_variable latency { report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 1 }
      puts $out "== $name at $corner\n$skew\n$hold_skew\n$latency"
      set range [regexp -inline {(\S+)\s+(\S+)\s+latency\s+(\S+)\s+skew} $latency]
      puts "clock $name at $corner: latency [lindex $range 1] to [lindex $range 2] ps, skew [lindex $range 3] ps"
    }
  }
  close $out

  # Find the slowest edge at a register clock pin
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock pins: slowest edge %.1f ps at %s" $worst $worst_pin]
}

# Compare the partitions' registers with the top's own
# A partition's registers see its clock pin's arrival plus the insertion delay of its slow view.
proc report_partition_balance {} {
  if {![info exists ::partition_master]} return
  set view [lsearch -inline $::env(LIB_FILES) *${::partition_master}_slow.lib]
  set file [open $view]
  set text [read $file]
  close $file
  set insertion {}
  foreach kind {min max} {
    set pattern [format {pin\("clk"\).*?%s_clock_tree_path;\s*cell_rise\(\S*\)\s*\{\s*values\("([0-9.]+)[,"]} $kind]
    if {![regexp $pattern $text -> value]} { error "setup.tcl: no $kind clock tree path in $view" }
    lappend insertion $value
  }
  set inside [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
  set scene [lindex [sta::scenes] 0]
  set corner [$scene name]
  set top_mean [mean_clock_arrival clk $corner]
  set gaps {}
  foreach inst [instances_of $::partition_master] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 "[$inst getName]/clk" }
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} continue
    set arrival [expr {($early + $late) / 2 + $inside}]
    puts [format "balance: %s registers at %.1f ps, the top's at %.1f ps (%s)" [$inst getName] $arrival $top_mean $corner]
    dict set gaps [$inst getName] [expr {$top_mean - $arrival}]
  }
  return $gaps
}

# Size up clock drivers whose registers see slow edges
# Repair and legalisation leave a few leaves of the tree slower than it was built, so each driver of a register
# clock pin over the limit takes the next larger cell of the given list, until none is over or none can grow.
proc size_up_clock_leaves {buffers limit} {
  for {set round 0} {$round < [llength $buffers]} {incr round} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max_rise] <= $limit} continue
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    set grown 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set index [lsearch $buffers [get_property $cell ref_name]]
      if {$index < 0 || $index == [llength $buffers] - 1} continue
      replace_cell $cell [lindex $buffers [expr {$index + 1}]]
      incr grown
    }
    puts "clock leaves: $grown drivers sized up for edges over $limit ps"
    if {!$grown} return
  }
}

# Delay partitions that the top's tree reaches early
# A partition whose registers come more than the tolerance before the top's gets a buffer at its clock pin,
# placed just outside the pin and kept out of repair.
proc delay_early_partitions {buffer tolerance rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    set early {}
    dict for {name gap} [report_partition_balance] {
      if {$gap > $tolerance} { lappend early $name }
    }
    if {![llength $early]} return
    foreach name $early {
      set box [[[$block findInst $name] findITerm clk] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 2.0}]]
      insert_buffer -load_pins [list $name/clk] -buffer_cell $buffer -location $location \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      set_dont_touch [get_cells ${name}_clock_delay*]
      puts "balance: $name clock pin delayed by one $buffer"
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
