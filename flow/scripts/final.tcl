# Fill, final database and extraction

source flow/scripts/setup.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set final $results/final
file mkdir $final

# Fill every row
# Taps stay where they are, and only plain fillers go in, because decaps added after routing can break
# spacing to the wires. A database that holds SLVT cells (revision C0) takes the SLVT fillers too, since the
# placer fills beside each flavour with its own.
set fillers $fill_masters
if {[[ord::get_db] findMaster FILLER_ASAP7_75t_SL] ne "NULL"} {
  lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
filler_placement $fillers
global_connect
check_placement

# Write the final database before extraction, which drops the router's patches
write_db $final/$level.odb
write_def $final/$level.def
# Leave the physical cells out of the netlist, because they have no function to simulate or time.
write_verilog -remove_cells [concat $tap_master $fillers] $final/$level.v
save_stage 10_final

# Extract
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $final/$level.spef
read_spef $final/$level.spef
read_sdc $::env(FLOW_SDC)

# Report
report_timing_figures $reports final
report_clock_figures $reports/final_clock.rpt
report_partition_balance

# Report the buffer tree of scan_en
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "final: scan_en drives its loads through $buffers buffers, at most $widest loads a net"
