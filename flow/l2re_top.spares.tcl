# Spare cells of the top (flow/scripts/spares.tcl and scripts/check_spares.tcl, after the
# specification's spare-cell section)

# Names: every spare, tie and tie net starts with the prefix, then the group (spare_g07_...)
set spare_prefix spare_

# Kinds of a group: name in the instance, cell, number
# Each function takes the cell that this level's netlist uses most for it, in RVT: inverters (two, one of
# them for a mux's select) and a buffer, NAND2 and NOR2, AOI21, OAI21, AOI22 and OAI22, XOR2 (with an
# inverter for XNOR), AO22 as the 2:1 mux (the kit has no mux cell), a scan flop and a flop with
# asynchronous set and reset, the level's two flop kinds. The top's group is smaller than the partition's,
# because its cells lie in a long strip and a row band that need many groups for their reach.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R       2
  buf   BUFx2_ASAP7_75t_R       1
  nand2 NAND2xp5_ASAP7_75t_R    1
  nor2  NOR2xp33_ASAP7_75t_R    1
  aoi21 AOI21xp5_ASAP7_75t_R    1
  oai21 OAI21xp5_ASAP7_75t_R    1
  aoi22 AOI22xp5_ASAP7_75t_R    1
  oai22 OAI22xp5_ASAP7_75t_R    1
  xor2  XOR2xp5_ASAP7_75t_R     1
  mux2  AO22x1_ASAP7_75t_R      1
  sdff  SDFHx1_ASAP7_75t_R      1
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
set spare_reach 30.0
set spare_place_reach 26.0
set spare_risk_reach 22.0
set spare_risk_units {u_merge u_sequencer u_issue}
# Least distance of a group's place from an SRAM's halo, a channel or the core's edge
set spare_clearance 1.0
