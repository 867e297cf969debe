# Synthesis with gatesyn

# Read settings from make
foreach name {SYNTH_TOP SYNTH_SOURCES SYNTH_LIBS SYNTH_SDC SYNTH_NETLIST SYNTH_STAGES SYNTH_REPORTS} {
  if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
}
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} { set blackboxes $::env(SYNTH_BLACKBOX) }
set threads 4
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }
set_thread_count $threads

# Read libraries
# The first Liberty sets the units and the macros come last, so flops and clock buffers come out RVT.
read_liberty $::env(SYNTH_LIBS)
# Bar the flop without a scan twin, the scan flops and clock gates that later steps insert, the
# hold buffers, which only hold repair uses, and OAI31xp67, whose pins the router could not reach beside a
# scan flop.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* HB* OAI31xp67_ASAP7_75t_*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read sources
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top $::env(SYNTH_SOURCES)

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $::env(SYNTH_STAGES)

# Write netlist and reports
write_netlist $::env(SYNTH_NETLIST)
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 -format end > $reports/synth_paths.rpt
report_checks -path_count 1 > $reports/synth_worst.rpt
