# Chip detailed routing

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
open_chip 5_1_grt
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_chip_routing

# Keep one pin a signal port, the one on its bond pad
# The pad ring puts each signal port on its pad's edge and on its bond pad, and
# the router takes no port with two pins. The pad and bond pad cells join them.
set removed 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] < 2 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set areas [lmap bpin $bpins {expr {double([[$bpin getBBox] dx]) * [[$bpin getBBox] dy]}}]
  set keep [lindex $bpins [lsearch -exact $areas [tcl::mathfunc::max {*}$areas]]]
  foreach bpin $bpins {
    if {$bpin ne $keep} {
      odb::dbBPin_destroy $bpin
      incr removed
    }
  }
}
puts "chip: $removed port pins at the pad edges removed"

# Route without antenna rounds
# Every later stage routes the chip again; antenna rounds here and in the eco
# stage took 40 and 55 minutes of a build (run chip-route-11). No stage of the
# flow repairs antennas at present (skew.tcl gives the reason).
route_in_detail route 0 $route_end_iter
save_chip 5_2_route

# Extract the routed wires for the repair that follows
extract_corners 5_2_route
