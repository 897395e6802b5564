# Chip routing repair

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/detours.tcl
open_chip 5_4_antennas
set block [ord::get_db_block]
set_chip_routing

# Find the signal nets of the router's last violations
# The router can end the repair stages with a few violations left, such as a
# short to a supply stripe. Those nets lose their wires and are routed again.
set nets [violation_nets $build_dir/reports/antennas_drc.rpt]
puts "chip: [llength $nets] nets with router violations: [join [lmap net $nets {$net getName}] {, }]"

# Find signal nets left without wires
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $net
  }
}
puts "chip: [llength $unrouted] signal nets without wires: [join [lrange [lmap net $unrouted {$net getName}] 0 19] {, }]"

# Find clock nets on detours
# The eco stage's incremental global route sent a leaf net of the clock tree
# (six read registers of delay lines 0 and 2 within 231 um of their buffer)
# around the column on 3.3 mm of guides: 2.9 mm of wire, 476 fF and a 0.912 ns
# clock edge at slow. No repair stage routes a clock net again. Routed again
# alone on the eco stage's database, its guides were 547 um (run
# chip-route-15).
set clock_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [guide_length $net] > 3 * [net_span $net] + 300} {
    lappend clock_nets $net
  }
}
puts "chip: [llength $clock_nets] clock nets on detours: [join [lmap net $clock_nets {$net getName}] {, }]"
set nets [lsort -unique [concat $nets $clock_nets]]

# Route them again
# Nets without wires are made anew too, since the incremental router takes only
# nets made after its start. A net routed again can break the antenna rule,
# so diodes are given as in the antenna stage; in an attempt of run
# chip-route-18 whose antenna rounds routed through the global router, this
# stage routed a clock leaf net again that they had sent on a detour.
if {[llength $nets] || [llength $unrouted]} {
  route_nets_again [concat $nets $unrouted]
  route_in_detail route_fix 3 $route_end_iter
}
save_routed_chip 5_5_route_fix
