# Chip antenna repair on the routed wires
# The stages after the eco stage change and route nets but repair no antenna:
# run chip-route-17 ended with 203 nets over the rule at sign-off, 232 gate
# pins, on Metal2 to Metal5. This stage runs in a session of its own, since
# a reroute that remade nets after a detailed route of the same session
# stopped with a segmentation fault in the incremental global router (run
# chip-route-17). Each round gives every violated gate pin a diode beside it
# and routes the changed nets again in detail within their guides; a round's
# route can break the rule on another net, so it repeats up to
# antenna_max_rounds times. In run chip-route-18 the rounds found 232 gate
# pins over the rule, then 10, 3, 1, 1 and 1, and none after the sixth. The
# routing repair stage after it routes again the nets of any router
# violations left.

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/detours.tcl
set antenna_max_rounds 6
open_chip 5_4_shift
set_chip_routing
set report $build_dir/reports/antennas_drc.rpt
file delete $report
antenna_rounds antennas $antenna_max_rounds $route_end_iter

# Give the routing repair stage the last router report
if {![file exists $report]} {
  file copy -force $build_dir/reports/shift_hold_drc.rpt $report
}
save_routed_chip 5_4_antennas
