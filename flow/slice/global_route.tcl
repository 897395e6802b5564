# Slice global route

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 4_cts
set block [ord::get_db_block]

# Give diodes to the gates of the input ports' nets that have none, and
# put one beside each memory input
# The placement stage gave each gate of an input port's net a diode beside
# it; the clock ports' and scan enable's nets, buffered since, get theirs here.
# A memory's own wire to its gates takes part of the limit, so a diode beside
# each memory input joins the wire that ends at the memory.
source $::env(PROJECT_ROOT)/flow/diodes.tcl
set gate_diodes [diodes_beside_gates $block antenna [input_gates_without_diodes $block $diode_reach]]
set memory_diodes [diodes_at_memory_inputs $block [list $sram_master] $sram_halo antenna_sram]
puts "slice: antenna diodes at $gate_diodes gates of the inputs and $memory_diodes memory inputs"
global_connect
detailed_placement
check_placement -verbose
report_diode_moves slice
check_input_diodes $block $diode_check_reach

# Reserve part of each layer for detailed routing
# Metal2 carries most pin access and is kept the most free.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -]

# Route and report congestion
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair antennas on the global route
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
check_antennas -report_file $build_dir/reports/grt_antennas.txt

# Report timing on the global route
estimate_parasitics -global_routing
report_slice_timing grt
report_design_area

save_slice 5_1_grt
