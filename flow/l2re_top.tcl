# Top layout settings

# Floorplan
# The four partitions stand in a row about 4 um above the south edge with channels of about 5 um, and the
# strip above them holds the top's own logic and its two queue SRAMs. The die's width follows from the row.
# The rows under the partitions hold the port buffers of the store ports, which pass straight up into the
# partitions' store pins.
# The height is the partition die, the 4.32 um south gap, a 5 um channel and about 52 um for the strip.
set die_height 207.0
set core_margin 1.08
set site asap7sc7p5t
set partition_master l2re_part
set partition_gap_south 4.32
set partition_channel 5.0
set partition_channel_max 10.0
# Snap partitions to 0.432 um in x (M5 track pitch and site width) and 2.16 um in y (rows and M4 tracks),
# so that their pins stay on the top's tracks.
set partition_grid {0.432 2.16}

# Macros
set queue_master fakeram_256x64
# Keep room between the two queue SRAMs for the four-way merge.
set merge_width 40.0
set macro_halo {2.16 1.08}

# Pins
set north_pins {rel_* cmp_* wb_* clk rst_n scan_*}
set east_pins {ring_*}
set store_prefixes {st0_ st1_ st2_ st3_}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_row_min_width 14.0

# Power grid
set supply_pin_layer M7
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0}
set m6_m7_cut_pitch 0.078
# Keep the top's own M5 and M6 straps 0.3 um off the partitions, whose abstract blocks those layers whole;
# a strap stub right under a partition's edge broke M6 spacing.
set partition_halo {0.3 0.3 0.3 0.3}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_main_chains 8
set scan_ring_chain_index 8
set scan_flop_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1_ASAP7_75t_R
# Put each chain in clock-leaf order once the tree stands (flow/scripts/scan_order.tcl)
set scan_leaf_order 1
# The top's segment of each chain runs from its scan_in port into partition 0.
set scan_tail {pin u_part0 scan_in}

# Placement
set place_density 0.55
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
# Repair the main clock's outputs for 40 ps more hold than their budget (see the top's constraints).
set output_hold_margin 40

# Routing
set route_adjustment 0.25
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Supply feed
# The chip's grid crosses the top with M8 straps every 21.6 um, twice the top's M7 pitch, and feeds the top
# where they meet its M7 straps. Drop is estimated at the slow corner's 0.63 V.
set chip_strap_pitch 21.6
set chip_strap_offset 10.8
set source_size 0.544
set supply_voltage 0.63

# Balance against the partitions
# A leaf buffer at a partition's clock pin delays its registers by 35 to 45 ps, and the extracted top comes
# about 15 ps earlier against the partitions than the placement estimates at the tree show. A partition is
# therefore delayed only where its registers come over 40 ps before the top's at the tree, so that the
# extracted balance ends within about 20 ps either way.
set balance_tolerance 40.0
set balance_rounds 3
