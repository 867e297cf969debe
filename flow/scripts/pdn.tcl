# Taps and power grid

source flow/scripts/setup.tcl

# Insert taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $tap_row_min_width

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
if {[info exists strap_m7]} {
  add_pdn_stripe -grid core -layer M7 -extend_to_boundary {*}$strap_m7
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {[info exists strap_m7]} {
  # Space the M6 to M7 cuts wider than the generator does, because its default breaks the via spacing rule.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

# Join SRAM supply pins
# The SRAMs' supply pins are M4 stripes across the macro, so the M5 straps that cross them take vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Join partition supply pins
if {[info exists partition_master]} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells [list $partition_master] -halo $partition_halo
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

pdngen
save_stage 2_pdn
