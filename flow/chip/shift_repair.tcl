# Chip hold repair on the routed wires, in functional and then shift mode
# The repair stage's last round repairs functional hold and then routes again
# the detoured critical nets on their shortest routes, which makes some paths
# faster: one such round on run chip-route-11's repaired database took hold
# at slow from +0.144 to -0.179 ns, sequencer into a delay line's A_ADDR (run
# detour-1). And the functional constraints hold scan_en low, so the shift
# paths from each flop to the next one's scan input were last repaired on
# placement estimates, after the clock tree: on run chip-route-11's routed
# chip four scan inputs in the spine missed hold in shift mode, by up to 0.039
# ns at fast. This stage reads the trim stage's extraction, repairs
# functional hold and routes the buffers, then starts itself again with
# CHIP_HOLD_MODE set to shift and does the same in shift mode. Nets that the
# functional pass changes are timed in the shift pass with no wire.

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/detours.tcl
if {[info exists ::env(CHIP_HOLD_MODE)]} {
  set mode shift
  set source 5_4_hold_func
  set previous_report $build_dir/reports/func_hold_drc.rpt
} else {
  set mode func
  set source 5_4_trim
  set previous_report $build_dir/reports/trim_drc.rpt
}
open_chip $source {slow fast}
read_chip_constraints [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]
read_corner_spefs 5_4_trim
if {$mode eq "func"} {
  # The output lanes stay out of repair, as in the repair stage
  set_false_path -to [get_ports {tx_data* tx_frame*}]
  set_false_path -hold -to [get_clocks {tx_clk0_lane tx_clk1_lane}]
}
report_stage_timing ${mode}_hold_routed

set report $build_dir/reports/${mode}_hold_drc.rpt
if {[sta::worst_slack -min] >= $hold_margin} {
  puts "chip: no $mode-mode hold repair needed"
  file copy -force $previous_report $report
} else {
  keep_routes_off_memories
  start_routed_repair
  keep_lane_nets
  repair_timing -hold -hold_margin $hold_margin
  end_routed_repair ${mode}_hold
  # The delay cells' nets are timed with no wire, so those that the
  # incremental router sends on detours are routed again on their shortest
  # routes, as in the repair stage
  reroute_detours ${mode}_hold
  route_in_detail ${mode}_hold 0 $route_end_iter
}

if {$mode eq "func"} {
  save_routed_chip 5_4_hold_func
  set ::env(CHIP_HOLD_MODE) shift
  exec openroad -no_init -exit -threads [ord::thread_count] -log $build_dir/logs/shift_hold_routed.log \
    $::env(PROJECT_ROOT)/flow/chip/shift_repair.tcl >@ stdout 2>@ stderr
} else {
  save_routed_chip 5_4_shift
}
