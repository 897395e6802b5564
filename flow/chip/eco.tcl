# Chip repair on the routed wires

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/clock_procs.tcl
open_chip 5_2_route {slow fast}
read_chip_constraints
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]

# Time the routed chip on its extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_route_$corner.spef
}
report_clock_trees
report_stage_timing routed

# Note each placed cell's master
# Legalization then moves only the cells that repair adds or resizes, so that
# the other nets keep their routes.
set placed_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
    dict set placed_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Note every net's pins and start the incremental router before any change
# Nets whose pins change or move lose their wires and are routed again. The
# router takes only nets made after its start, and 453 clock leaf nets that
# the leaf balancing made before it were left open.
set before [net_places]
remove_fillers
global_route -start_incremental

# Balance the clock leaves on the extracted wires
# The tree was balanced on estimates, and its routed sinks spread wider.
rebalance_leaves extracted eco_leaf
report_clock_trees

# Repair slew, capacitance, setup and hold
repair_stage extracted

# Repair hold on the spine's scan hops as well
# Shift mode clocks the spine's scan flops from the same core_clk tree, but
# the functional constraints hold scan_en low and disable the scan data
# checks, so no functional repair sees a scan hop. They are freed for one more
# hold repair and then held again.
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
set locked {}
dict for {name master} $placed_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "chip: [llength $locked] unchanged cells locked for legalization"
detailed_placement -max_displacement {800 800}
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted [destroy_changed_wires $before]
puts "chip: $rerouted nets changed by repair"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt -allow_congestion -verbose

# Fill the rows again and route the changed nets, with their antennas
filler_placement $filler_cells
check_placement
global_connect
route_in_detail eco
save_chip 5_3_eco
