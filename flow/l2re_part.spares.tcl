# Spare cells of the partition (flow/scripts/spares.tcl and scripts/check_spares.tcl, after the
# specification's spare-cell section)

# Names: every spare, tie and tie net starts with the prefix, then the group (spare_g07_...)
set spare_prefix spare_

# Kinds of a group: name in the instance, cell, number
# Each function takes the cell that this level's netlist uses most for it, in RVT: inverters (two, one of
# them for a mux's select) and a buffer, NAND2 (two) and NOR2, AOI21, OAI21, AOI22 and OAI22, XOR2 and XNOR2,
# AO22 as the 2:1 mux (the kit has no mux cell), two scan flops and one flop with asynchronous set and reset,
# the level's two flop kinds.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R       2
  buf   BUFx2_ASAP7_75t_R       1
  nand2 NAND2xp5_ASAP7_75t_R    2
  nor2  NOR2xp33_ASAP7_75t_R    1
  aoi21 AOI21xp5_ASAP7_75t_R    1
  oai21 OAI21xp5_ASAP7_75t_R    1
  aoi22 AOI22xp5_ASAP7_75t_R    1
  oai22 OAI22xp5_ASAP7_75t_R    1
  xor2  XOR2xp5_ASAP7_75t_R     1
  xnor2 XNOR2xp5_ASAP7_75t_R    1
  mux2  AO22x1_ASAP7_75t_R      1
  sdff  SDFHx1_ASAP7_75t_R      2
  rdff  DFFASRHQNx1_ASAP7_75t_R 1
}

# Ties of a group: one low tie holds every input low but the active-low set and reset, which one high tie holds.
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_ties_low 1
set spare_high_pins {SETN RESETN}

# Reach of a complete group from every functional cell (Manhattan, to the group's farthest cell), and the
# reach the placer aims at from the group's place, less for the group's extent and for legalisation. The risk
# units' cells get a group within the risk reach.
set spare_reach 20.0
set spare_place_reach 16.5
set spare_risk_reach 15.0
set spare_risk_units {u_buffer u_victim u_walker walk_ u_record_fifo u_store_input}
# Least distance of a group's place from an SRAM's halo, a channel or the core's edge
set spare_clearance 1.0
