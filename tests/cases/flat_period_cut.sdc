# Top constraints with the main clock at 1.25 GHz

source flow/sdc/l2re_top.sdc

# Redefine clk at 800 ps, which the 960 MHz design cannot meet
if {$mode eq "func"} {
  create_clock -name clk -period 800 [get_ports clk]
}
