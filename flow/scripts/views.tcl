# Partition views

source flow/scripts/setup.tcl
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views

# Read extracted wires and time against the tree
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "view: $views/${level}_$corner.lib"
