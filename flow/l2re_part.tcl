# Partition layout settings

# Floorplan
# The routed partition with the first pass's sent maps holds about 4,600 um2 of cells, taps and tree (run
# c5 placed 4,367 um2), so the core is 70 x 148 um: the cells then fill 56% of the 8,253 um2 outside the two
# SRAMs, in an outline of about 1:2.
set core_size {70.0 148.0}
set core_margin 1.08
set site asap7sc7p5t
set target_utilisation 56

# Macros
set bitmap_master fakeram_256x128
set tag_master fakeram_256x64
# Raise both SRAMs off the south band, which holds the store input and the coalescing buffer.
set macro_south_band 22.0
set macro_halo {2.16 1.08}

# Pins
set south_pins {st_*}
set north_pins {cmd_* rec_* ring_* scan_* clk rst_n ring_rst_n node_id*}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_row_min_width 14.0

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
set scan_main_chains 8
set scan_ring_chain_index 8
set scan_flop_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1_ASAP7_75t_R
# Put each chain in clock-leaf order once the tree stands (flow/scripts/scan_order.tcl)
set scan_leaf_order 1
set scan_tail {port scan_out}

# Placement
set place_density 0.62
# DFFHQx4 has no scan twin, and the scan flops and clock gates come from later steps. The kit's hold
# buffers are slow by design, so they serve hold repair only (hold_cells). OAI31xp67 beside a scan flop
# left an M2 end-of-line keep-out that the router could not clear, in every trial that allowed it.
set dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* HB* OAI31xp67_ASAP7_75t_*}
set hold_cells {HB*}
# Repair A0 with 50 ps in hand, more than the 41.6 ps by which B0's period is shorter, so that B0's
# timing round has little left to mend.
set setup_margin 50

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_leaf_buffer BUFx4_ASAP7_75t_R
set clock_wire_layer M5
set clock_ndr half
# Bound skew to the 30 ps within which port registers must sit of the mean arrival.
set clock_max_skew 30
# Aim the slow corner's clock-pin slew at 75 ps, so that the typical corner stays under 60 ps.
set clock_max_slew 75
# Size up leaf drivers, up to the root's cell, where repair and routing leave an edge over 70 ps at the slow
# corner.
set clock_leaf_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_leaf_slew 70
# The flow's routed hold slack came within 1.5 ps of sign-off's in every earlier run, and detailed
# routing took up to 1 ps from it, so 5 ps on top of the uncertainty is enough.
set hold_margin 5

# Routing
set route_adjustment 0.25
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
