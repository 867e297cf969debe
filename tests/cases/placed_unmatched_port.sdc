# Partition constraints with a port of the top

source flow/sdc/l2re_part.sdc

# Budget the top's release input, which the partition does not have
set_input_delay -clock clk -max 520.8 [get_ports rel_valid]
