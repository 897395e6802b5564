# Chip shift-mode hold repair on the routed wires
# The functional constraints hold scan_en low, so the repair stage repairs
# hold on the extracted wires in the functional mode alone, and the shift
# paths from each flop to the next one's scan input were last repaired on
# placement estimates, after the clock tree. On the routed chip of run
# chip-route-11 four scan inputs in the spine missed hold in shift mode, by
# up to 0.039 ns at fast and 0.023 ns at typical. This stage reads the repair
# stage's last extraction in shift mode, repairs hold there, and routes what
# it changes.

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
open_chip 5_4_repair {slow fast}
read_chip_constraints $shift_sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]
read_corner_spefs 5_4_repair
report_stage_timing shift_routed

set report $build_dir/reports/shift_repair_drc.rpt
if {[sta::worst_slack -min] >= $hold_margin} {
  puts "chip: no shift-mode hold repair needed"
  file copy -force $build_dir/reports/repair_drc.rpt $report
} else {
  start_routed_repair
  keep_lane_nets
  repair_timing -hold -hold_margin $hold_margin
  end_routed_repair shift_repair
  route_in_detail shift_repair 4
}
save_chip 5_4_shift
