# Netlist without scan outputs

# Read inputs
foreach name {TECH_LEF LEF_FILES CHECK_DB CHECK_NETLIST} {
  if {![info exists ::env($name)]} { error "no_scan_out.tcl: $name is not set" }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Drop the scan outputs
# The RTL ties them low and the stitched chains drive them, so equivalence leaves them out of both sides.
set dropped 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr dropped
  }
}
if {!$dropped} { error "no_scan_out.tcl: no scan_out port in $::env(CHECK_DB)" }

# Write it without physical cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(CHECK_NETLIST)
puts "netlist: $::env(CHECK_NETLIST) without $dropped scan outputs"
