# Top constraints with a late clock at one port register

source flow/sdc/l2re_top.sdc

# Delay the clock of the cmp_valid register by 100 ps on the wire from its leaf buffer
set late_pin [get_pins -of_objects [get_cells {u_sequencer.cmp_valid$*}] -filter "name == CLK"]
set leaf_pin [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_assigned_delay -net -from $leaf_pin -to $late_pin 100
