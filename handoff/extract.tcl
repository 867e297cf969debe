# Hand-off parasitics

foreach name {HANDOFF_DB HANDOFF_CORNER HANDOFF_SPEF KIT_RC KIT_RCX} {
  if {![info exists ::env($name)]} { error "extract.tcl: $name is not set" }
}
read_db $::env(HANDOFF_DB)
source $::env(KIT_RC)

# Extract the corner
# The kit has one set of extraction rules, so every corner gets the same wires.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
