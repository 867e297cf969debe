# Partition constraints without the rec_valid budget

source flow/sdc/l2re_part.sdc

# Drop the output delay, so that rec_valid is an unconstrained endpoint
unset_output_delay -clock clk [get_ports rec_valid]
