# Hand-off constraints of one mode

foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_OUT SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
  if {![info exists ::env($name)]} { error "constraints.tcl: $name is not set" }
}

# Load the three corners
# The port budgets take their reference register from the clock arrivals of every corner loaded.
define_corners slow typical fast
foreach corner {slow typical fast} variable {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
  foreach lib $::env($variable) { read_liberty -corner $corner $lib }
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the project's constraints in this mode, behind the built tree
set ::sdc_mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

# Refuse a path of this machine in the written file
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
foreach root {/opt/ /var/ /tmp/ /work/ /home/ /root/ /usr/} {
  if {[string first $root $text] >= 0} {
    file delete $::env(HANDOFF_OUT)
    error "constraints.tcl: the written constraints name a path under $root"
  }
}
puts "handoff: wrote $::env(HANDOFF_OUT)"
