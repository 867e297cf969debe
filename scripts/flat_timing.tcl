# Flat timing of the whole hierarchy

# Read inputs
foreach name {FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER
              FLAT_REPORTS TECH_LEF LEF_FILES LIB_FILES} {
  if {![info exists ::env($name)]} { error "flat_timing.tcl: $name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "flat: $mode mode at the $corner corner"

# Read cells and both levels' netlists
# The partition is read as its netlist, never as its abstract, so that its registers are timed in place.
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# Find the partitions by their instances in the top netlist
set netlist [open $::env(FLAT_TOP_NETLIST)]
set found [regexp -all -inline -line "^\\s*$::env(FLAT_PART)\\s+(\\S+)\\s*\\(" [read $netlist]]
close $netlist
set partitions [lsort [lmap {line name} $found { set name }]]
if {![llength $partitions]} { error "flat_timing.tcl: no instance of $::env(FLAT_PART)" }

# Read parasitics of the top and of each partition in place
read_spef $::env(FLAT_TOP_SPEF)
foreach inst $partitions {
  read_spef -path $inst $::env(FLAT_PART_SPEF)
}
puts "flat: [llength $partitions] partitions with their parasitics"

# Read the constraints against the built trees
set ::sdc_mode $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Carry the func-mode exception on the partitions' scan inputs into the flat netlist
# The top's constraints skip the setup check that ends on each partition's scan_in pins, which are leaf
# pins of a hardened block at the top but hierarchical pins here, where no check ends. Paths through them
# are skipped the same way, since they reach only scan inputs that ignore their data while scan_en is 0.
if {$mode eq "func"} {
  set scan_pins {}
  foreach inst $partitions {
    lappend scan_pins {*}[get_pins $inst/scan_in*]
  }
  if {![llength $scan_pins]} { error "flat_timing.tcl: no scan_in pin found on the partitions" }
  set_false_path -setup -through $scan_pins
  puts "flat: setup skipped through [llength $scan_pins] partition scan inputs in func mode"
}

# Report slack
set failures 0
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay max -group_path_count 30 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 30 -format end > $reports/hold_ends.rpt
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
puts [format "flat: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $setup $setup_total $hold $hold_total]
if {$setup < 0} {
  puts "flat: FAIL setup, see $reports/setup_paths.rpt"
  incr failures
}
if {$hold < 0} {
  puts "flat: FAIL hold, see $reports/hold_paths.rpt"
  incr failures
}

# Measure clock arrival at every register
# Arrivals are taken midway between early and late, as the port budgets count them. SRAMs and clock gates
# are no sinks of the tree and are left out.
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
set clock_checks {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    dict set arrivals [get_full_name $pin] [arrival $pin]
  }
  if {![dict size $arrivals]} continue
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "flat: clock %s insertion delay %.1f to %.1f ps, mean %.1f ps, over %d registers" $name $low $high $mean [llength $values]]
  set levels {}
  dict for {pin time} $arrivals {
    set owner top
    foreach inst $partitions {
      if {[string first "$inst/" $pin] == 0} { set owner $inst }
    }
    dict lappend levels $owner $time
  }
  dict for {owner times} $levels {
    puts [format "flat: clock %s mean insertion delay %.1f ps in %s, over %d registers" $name \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $owner [llength $times]]
  }
  dict set clock_checks $name [list $period $mean $arrivals]
}

# Check registers on port paths against the mean arrival
# A register on a port path sits within 5% of the period or 30 ps of its clock's mean arrival, whichever is wider.
set data_inputs [get_ports -filter "direction == input" {*}]
set port_registers {}
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name in {clk ring_clk}} continue
  foreach pin [get_fanout -from $port -endpoints_only] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    dict set port_registers $inst 1
  }
}
foreach port [get_ports -filter "direction == output" {*}] {
  if {[string match scan_* [get_full_name $port]]} continue
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {![get_property $pin is_register_clock]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set worst 0.0
set worst_pin ""
set checked 0
set outside 0
set report [open $reports/port_registers.txt w]
dict for {clock facts} $clock_checks {
  lassign $facts period mean arrivals
  set limit [expr {max(0.05 * $period, 30.0)}]
  dict for {pin time} $arrivals {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $port_registers $inst]} continue
    incr checked
    set gap [expr {$time - $mean}]
    puts $report [format "%-8s %8.1f %8.1f %s" $clock $time $gap $pin]
    if {abs($gap) > abs($worst)} {
      set worst $gap
      set worst_pin $pin
    }
    if {abs($gap) > $limit} {
      incr outside
      if {$outside <= 10} { puts [format "flat: FAIL %s arrives %.1f ps from the mean of %s (limit %.1f ps)" $pin $gap $clock $limit] }
    }
  }
}
close $report
if {!$checked} {
  puts "flat: FAIL no register found on a port path"
  incr failures
}
puts [format "flat: %d port registers, widest %.1f ps from the mean at %s" $checked $worst $worst_pin]
if {$outside} {
  puts "flat: FAIL $outside port registers off their clock's mean"
  incr failures
}

# Report
if {$failures} {
  puts "flat: $mode at $corner failed ($failures)"
  exit 1
}
puts "flat: $mode at $corner passed"
