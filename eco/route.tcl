# Detailed route of the changed nets

source flow/scripts/setup.tcl
set reports $::env(FLOW_REPORTS)
set_dont_use $dont_use

# Route on the tracks
# Nets that kept their wires are loaded as they are, and only the nets without wires are routed.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
detailed_route -check_only -output_drc $reports/eco_route_drc_final.rpt
set report [open $reports/eco_route_drc_final.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $violations violations"

# Check antennas
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "antenna: $antennas violations"

# Check wiring
set faults [check_wiring]
puts "wiring: $faults faults"

# The stage's name is eco_2_route unless the build names it (a C0 round's route)
set stage eco_2_route
if {[info exists ::env(ECO_ROUTE_STAGE)]} { set stage $::env(ECO_ROUTE_STAGE) }
save_stage $stage
