# Chip repair on the routed wires

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 5_2_route {slow fast}
read_chip_constraints
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal [join $signal_layers -]
set_propagated_clock [all_clocks]

# Time the routed chip on its extracted wires
read_spef $build_dir/5_2_route.spef
report_clock_trees
report_stage_timing routed

# Place of every pin of each net
proc net_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# Repair slew, capacitance, setup and hold
# Nets whose pins change or move lose their wires and are routed again.
set before [net_places]
remove_fillers
global_route -start_incremental
repair_stage extracted
detailed_placement -max_displacement {800 800}
check_placement -verbose
set rerouted 0
dict for {name pins} [net_places] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "chip: $rerouted nets changed by repair"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt -allow_congestion -verbose

# Fill the rows again and route the changed nets, with their antennas
filler_placement $filler_cells
check_placement
global_connect
route_in_detail eco
save_chip 5_3_eco
