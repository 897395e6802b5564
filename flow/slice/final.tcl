# Slice final database

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 6_1_fill

# Check that both grids reach every cell
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, its DEF for the GDS and the netlist
# They are written ahead of extraction, which drops the router's patches.
save_slice 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extract the routed wires and time them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_slice_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
