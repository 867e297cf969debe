# Global route

source flow/scripts/setup.tcl
set reports $::env(FLOW_REPORTS)
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Route on the grid
# The route stops on overflow, and its congestion report shows where.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt
puts "grt: routed without overflow"

# Time on global routes
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
report_timing_figures $reports grt_routed

# Repair setup and hold on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
size_up_clock_leaves $clock_leaf_sizes $clock_leaf_slew
detailed_placement
check_placement
global_route -end_incremental

# Report
estimate_parasitics -global_routing
report_timing_figures $reports grt
report_clock_figures $reports/grt_clock.rpt
report_partition_balance
save_stage 8_global_route
