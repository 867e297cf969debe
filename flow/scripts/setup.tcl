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
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Load design
if {[info exists ::env(FLOW_NETLIST)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
} else {
  read_db $::env(FLOW_INPUT)
}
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
