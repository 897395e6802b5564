# Chip setup repair by sizing on the routed wires
# The hold and antenna stages after the trim stage change wires and loads on
# the paths that the trim left with little margin: in run chip-route-18 the
# tracker's step into beam 0's steer_x[15] went from +0.011 ns at slow on the
# trim stage's extraction to -0.001 ns on the routing repair stage's, with the
# diodes of the antenna stage in. This stage reads the routing repair stage's
# extraction and, if setup misses at slow, resizes cells on the failing paths
# (no new buffer and no clone, which would need new nets), routes the changed
# nets and gives any gate that they break a diode.

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
if {[info exists ::env(CHIP_EXTRACT)]} {
  open_chip $::env(CHIP_EXTRACT)
  extract_corners $::env(CHIP_EXTRACT)
  exit
}
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/detours.tcl

# Margin of the sizing
# On run chip-route-17 the flow's extraction and the sign-off's gave the same
# worst setup slack (-0.094 ns).
set close_margin 0.02

# Extract the routing repair stage's wires
proc extract_stage {stage} {
  global build_dir
  set ::env(CHIP_EXTRACT) $stage
  exec openroad -no_init -exit -threads [ord::thread_count] -log $build_dir/logs/extract_$stage.log \
    $::env(PROJECT_ROOT)/flow/chip/close.tcl >@ stdout 2>@ stderr
  unset ::env(CHIP_EXTRACT)
}
extract_stage 5_5_route_fix

open_chip 5_5_route_fix {slow fast}
read_chip_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]
read_corner_spefs 5_5_route_fix

# The output lanes are timed apart, as in the repair stage
set_false_path -to [get_ports {tx_data* tx_frame*}]
set_false_path -hold -to [get_clocks {tx_clk0_lane tx_clk1_lane}]
report_stage_timing close_before

if {[sta::worst_slack -max] >= 0.0} {
  puts "chip: setup met, no sizing"
  save_chip 5_6_close
} else {
  keep_routes_off_memories
  start_routed_repair
  repair_timing -setup -setup_margin $close_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -max_passes 50
  end_routed_repair close
  route_in_detail close 3 $route_end_iter
  save_routed_chip 5_6_close
  extract_stage 5_6_close
  read_corner_spefs 5_6_close
  report_stage_timing close_routed
}
