# Slice fill

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 5_2_route

# Fill the rows with filler cells, without decap
filler_placement $fill_cells
check_placement -verbose

save_slice 6_1_fill
