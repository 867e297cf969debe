# Partition views

source flow/scripts/setup.tcl
set corner $::env(FLOW_CORNER)

# Estimate wires
estimate_parasitics -placement

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
