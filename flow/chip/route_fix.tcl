# Chip routing repair

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/detours.tcl
open_chip 5_4_shift
set block [ord::get_db_block]
set_chip_routing

# Find the signal nets of the router's last violations
# The router can end the repair stages with a few violations left, such as a
# short to a supply stripe. Those nets lose their wires and are routed again.
set report $build_dir/reports/shift_hold_drc.rpt
if {![file exists $report]} {
  utl::error FLW 70 "no router report $report"
}
set file [open $report]
set nets {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [lrange [split [string trim $line]] 1 end] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 71 "no net $name from $report"
      }
      if {![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
}
close $file
set nets [lsort -unique $nets]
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
# The incremental router takes only nets made after its start, so a net
# without wires is made anew under its own name. The nets of the router's
# violations are made anew too: with their wires destroyed alone they kept
# their old guides, and the detailed router drew the same TopMetal1 jog again
# 0.28 um from another net's wire (TM1.b, run chip-route-9). Their new guides
# stay below TopMetal1; the detailed router then sees every layer, since the
# other nets' guides use TopMetal1 (run route-fix-1).
if {[llength $nets] || [llength $unrouted]} {
  remove_fillers
  keep_routes_off_memories
  set_routing_layers -signal Metal2-Metal5
  global_route -start_incremental
  foreach net [concat $nets $unrouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach net [concat $nets $unrouted] {
    remake_net $net
  }
  global_route -end_incremental -allow_congestion
  set_chip_routing
  filler_placement $filler_cells
  global_connect
  route_in_detail route_fix 1
}
save_routed_chip 5_5_route_fix
