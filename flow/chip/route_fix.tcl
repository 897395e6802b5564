# Chip routing repair

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 5_3_eco
set block [ord::get_db_block]
set_chip_routing

# Find the signal nets of the router's last violations
# The router can end the repair stage with a few violations left, such as a
# short to a supply stripe. Those nets lose their wires and are routed again.
set report $build_dir/reports/eco_drc.rpt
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

# Route them again
if {[llength $nets]} {
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $filler_cells
  global_connect
  route_in_detail route_fix 1
}
save_chip 5_4_route_fix
