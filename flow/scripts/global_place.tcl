# Global placement

source flow/scripts/setup.tcl

# Place
set_dont_use $dont_use
global_placement -timing_driven -density $place_density

save_stage 4_global_place
