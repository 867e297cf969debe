# Partition constraints

# Select mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::sdc_mode]} { set mode $::sdc_mode }
if {$mode ni {func shift}} { error "l2re_part.sdc: unknown mode $mode" }

# Select revision
# C0 runs the main clock at 1.1 GHz, B0 at 1.0 GHz, A0 at 960 MHz.
set revision A0
if {[info exists ::env(L2RE_REVISION)]} { set revision $::env(L2RE_REVISION) }
if {[info exists ::L2RE_REVISION]} { set revision $::L2RE_REVISION }
if {$revision ni {A0 B0 C0}} { error "l2re_part.sdc: unknown revision $revision" }

# Clocks
if {$mode ne "func"} {
  set clk_period 5000.0
} elseif {$revision eq "B0"} {
  set clk_period 1000.0
} elseif {$revision eq "C0"} {
  # 1/1.1 GHz to full precision: eleven periods equal two of ring_clk, a common period the timer finds
  set clk_period [expr {1.0e6 / 1100.0}]
} else {
  set clk_period 1041.6
}
set ring_period 5000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10% because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan enable
# Hold scan_en low in func and high in shift, so each mode times only its own paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
if {![info exists ::sdc_view] || !$::sdc_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# The store port passes through the top with no register, so st_valid, st_addr and st_ready carry the top's
# 40% plus about 5% for its wiring. The command, record and credit signals run flop to flop between the levels,
# so each side gets about 30% and the partition's delays are 70%, which leaves 40% for the channel and the skew
# between the two clock trees.
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Store port
set store_in [get_ports {st_valid st_addr[*]}]
set_input_delay {*}$main_clock -max [expr {0.45 * $clk_period}] $store_in
# Ask 20 ps of hold beyond the top's own on the store inputs, because the top passes them to the partition
# pins with no register and no room for delay cells between its south edge and the partition.
set_input_delay {*}$main_clock -min -20 $store_in
set_output_delay {*}$main_clock -max [expr {0.45 * $clk_period}] [get_ports st_ready]
set_output_delay {*}$main_clock -min 0 [get_ports st_ready]

# Command and record link
set link_in [get_ports {cmd_valid cmd_op[*] cmd_first[*] cmd_last[*] rec_credit node_id[*]}]
set link_out [get_ports {cmd_ready rec_valid rec_marker rec_page[*] rec_map[*]}]
set_input_delay {*}$main_clock -max [expr {0.70 * $clk_period}] $link_in
set_input_delay {*}$main_clock -min 0 $link_in
set_output_delay {*}$main_clock -max [expr {0.70 * $clk_period}] $link_out
set_output_delay {*}$main_clock -min 0 $link_out

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# Scan chains
# Give chain ends 30% in shift, because each chain leaves through a lock-up latch that launches on the
# falling edge, and 10% in func, where the chains carry no data and are only kept constrained.
if {$mode eq "shift"} { set scan_share 0.30 } else { set scan_share 0.10 }
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main_clock -max [expr {$scan_share * $clk_period}] $main_scan_in
set_input_delay {*}$main_clock -min 0 $main_scan_in
set_output_delay {*}$main_clock -max [expr {$scan_share * $clk_period}] $main_scan_out
set_output_delay {*}$main_clock -min 0 $main_scan_out
set_input_delay {*}$ring_clock -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Resets
# Count the reset inputs from the clock source rather than from the tree, because their bound below ignores
# clock latency and would otherwise lose the whole insertion delay to the launch side.
set_input_delay -clock clk -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max [expr {0.50 * $ring_period}] [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]
# Bound the reset inputs to one period and skip their hold check, because they are asserted asynchronously
# and only reach the clear pins of the reset synchronisers.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# Bound every path between clk and ring_clk to one main period and skip its hold check, because the two
# clocks are asynchronous and the ring bridge passes only synchronised handshakes and data held stable.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound the node number into the ring domain by the ring period, because the top ties it to a constant and
# its main-clock input delay would otherwise use up the crossing's bound.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports {node_id[*]}] -to [get_clocks ring_clk]
