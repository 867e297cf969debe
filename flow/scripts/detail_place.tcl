# Detailed placement and placed timing

source flow/scripts/setup.tcl
set_dont_use $dont_use
set reports $::env(FLOW_REPORTS)

# Buffer every switching port
# Sign-off wants a buffer between each port and the logic, so the port's load and drive are the
# buffer's and not the fan-out's.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en, which now reaches every scan flop.
estimate_parasitics -placement
repair_design

# Legalise
detailed_placement
check_placement

# Repair setup before the tree
estimate_parasitics -placement
set legal_wns [sta::worst_slack -max]
puts "legalised: setup WNS [format %.1f $legal_wns] ps before repair"
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 20 -format end > $reports/placed_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/placed_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/placed_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt

# List the worst paths with their logic levels
set summary [open $reports/placed_worst_paths.txt w]
puts $summary [format "%-10s %-6s %-60s %s" slack levels start end]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set levels 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr levels }
  }
  if {![get_property [get_property $path startpoint] is_port]} { incr levels -1 }
  puts $summary [format "%-10.1f %-6d %-60s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set figures [open $reports/placed_figures.txt w]
puts $figures "setup_wns_before_repair_ps [format %.1f $legal_wns]"
puts $figures "setup_wns_ps [format %.1f $wns]"
puts $figures "setup_tns_ps [format %.1f $tns]"
puts $figures "hold_wns_ps [format %.1f $hold]"
close $figures
puts "placed: setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $hold] ps"

save_stage 6_detail_place
write_verilog $results/6_detail_place.v
