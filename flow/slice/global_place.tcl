# Slice global placement

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 2_2_pdn

# Place for timing and routability with the pins fixed
global_placement -timing_driven -routability_driven -density $place_density

save_slice 3_1_global_place
