# Timing profile of a routed database against another revision's constraints
#
# Reads a level's final database with its extracted wires at the slow and the fast corner, and the constraints
# of the revision in L2RE_REVISION. It writes, for setup at the slow corner:
#   PROFILE_OUT/classes.txt    failing endpoints and their total negative slack by path class, with the worst
#                              path of each class, its levels of logic and its SRAM or partition delay
#   PROFILE_OUT/histogram.txt  the slack distribution of every endpoint, in 10 ps bins
#   PROFILE_OUT/paths.txt      the worst path of each class in full
#   PROFILE_OUT/summary.txt    the figures of the level
# A class is the start unit and the end unit of a path. A unit is the first part of the register's instance
# name (u_buffer, u_summary and so on, or "own" for a level's own registers); a port is named by its group
# (st, cmd, rec, ...), and a path that starts or ends at an SRAM or a partition instance is a class of its own.
# The script fails when it cannot read a path end, so a profile is never silently short.

source flow/scripts/setup.tcl
set out $::env(PROFILE_OUT)
file mkdir $out

foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(FLOW_SPEF)
}
set slow [lindex [sta::scenes] 0]
set slow_corner [$slow name]

# Unit of a pin: port group, macro instance or first part of the register's name
proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    regsub {\[.*$} $name {} base
    regsub {_.*$} $base {} group
    return "port:$group"
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match fakeram* $master]} { return "sram:$name" }
  if {[string match l2re_part* $master]} { return "part:$name" }
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} { return $unit }
  return own
}

# Cells and levels of a path
# Levels count the combinational cells between the start's cell and the end; buffers and inverters are
# counted apart.
proc path_levels {end} {
  set cells {}
  set buffers 0
  set macro_delay 0.0
  set previous_arrival 0.0
  set first 1
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[string match fakeram* $master] || [string match l2re_part* $master]} {
        set macro_delay [expr {$macro_delay + $arrival - $previous_arrival}]
      }
      if {!$first} {
        lappend cells $master
        if {[regexp {^(BUF|INV|HB)} $master]} { incr buffers }
      }
      set first 0
    }
    set previous_arrival $arrival
  }
  return [list [llength $cells] $buffers $macro_delay]
}

# Every endpoint's worst setup path at the slow corner
set ends [find_timing_paths -path_delay max -scene $slow_corner -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {![llength $ends]} { error "profile.tcl: no path ends found" }

set histogram {}
set classes {}
set failing 0
set tns 0.0
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack eq "" || ![string is double $slack]} { error "profile.tcl: unreadable slack on a path end" }
  set bin [expr {int(floor($slack / 10.0)) * 10}]
  dict incr histogram $bin
  if {$slack >= 0} continue
  incr failing
  set tns [expr {$tns + $slack}]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set class "[pin_unit $start_pin] -> [pin_unit $end_pin]"
  # Paths that pass through an SRAM or a partition count under the macro whatever their ends
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 tns 0.0 worst 1e9 path {}]
  }
  set info [dict get $classes $class]
  dict incr info count
  dict set info tns [expr {[dict get $info tns] + $slack}]
  if {$slack < [dict get $info worst]} {
    dict set info worst $slack
    dict set info path $end
  }
  dict set classes $class $info
}

# Classes, worst first
set order [lsort -real -index 1 [lmap {name info} $classes { list $name [dict get $info worst] }]]
set file [open $out/classes.txt w]
set paths [open $out/paths.txt w]
puts $file [format "%-44s %6s %10s %8s %6s %5s %7s  %s" class ends tns_ps wns_ps levels bufs macro worst_path]
foreach item $order {
  set name [lindex $item 0]
  set info [dict get $classes $name]
  set end [dict get $info path]
  lassign [path_levels $end] levels buffers macro_delay
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  puts $file [format "%-44s %6d %10.1f %8.1f %6d %5d %7.1f  %s -> %s" $name [dict get $info count] \
    [dict get $info tns] [dict get $info worst] $levels $buffers $macro_delay $start_name $end_name]
}
close $file

# Full reports of the worst class paths
foreach item [lrange $order 0 19] {
  set end [dict get [dict get $classes [lindex $item 0]] path]
  puts $paths "== [lindex $item 0]"
  with_output_to_variable text {
    report_checks -path_delay max -scene $slow_corner -to [get_property $end endpoint] \
      -fields {fanout capacitance slew} -digits 1
  }
  puts $paths $text
}
close $paths

# Slack distribution
set file [open $out/histogram.txt w]
puts $file "slack_bin_ps endpoints"
foreach bin [lsort -integer [dict keys $histogram]] {
  puts $file [format "%6d %6d" $bin [dict get $histogram $bin]]
}
close $file

# Level figures, with hold at the fast corner
set hold [sta::worst_slack -min]
set file [open $out/summary.txt w]
puts $file "revision $::env(L2RE_REVISION)"
puts $file "endpoints [llength $ends]"
puts $file "failing_endpoints $failing"
puts $file [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $file [format "setup_tns_ps %.1f" $tns]
puts $file [format "hold_wns_ps %.1f" $hold]
puts $file "classes [dict size $classes]"
close $file
puts "profile: [llength $ends] endpoints, $failing failing, TNS [format %.1f $tns] ps, WNS [format %.1f [sta::worst_slack -max]] ps, [dict size $classes] failing classes"
