# Chip placement

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 3_2_scan
read_chip_constraints
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal [join $signal_layers -]

# Stand each output lane at the column's edge next to its pads
# Global placement pulls both lanes towards the output feed in the north band.
# The lane's registers, divider, clock mux and the gates that drive its pads
# move to the middle of the column at their pad edge, so that the forwarded
# clock and the data leave from one place.
lassign [core_origin] core_x core_y
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set lane_x [ord::microns_to_dbu [expr {$core_x + [lindex [master_size $slice_master] 0] + $column_width / 2}]]
set lane_ys [list [ord::microns_to_dbu [expr {$core_y + $lane_margin}]] [ord::microns_to_dbu [expr {$core_top - $lane_margin}]]]
foreach lane {0 1} lane_y $lane_ys {
  set members [lmap inst [$block getInsts] {
    expr {[string match "u_spine.u_lane$lane.*" [$inst getName]] ? $inst : [continue]}
  }]
  foreach pad [$block getInsts] {
    if {![regexp "^pad_tx_(clk_$lane|frame_$lane|data${lane}_\\d+)\$" [$pad getName]]} {
      continue
    }
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      lappend members $inst
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        break
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
  foreach inst [lsort -unique $members] {
    $inst setLocation $lane_x $lane_y
  }
  puts "chip: output lane $lane, [llength [lsort -unique $members]] cells moved beside its pads"
}
detailed_placement -max_displacement {800 800}

# Time the lane clocks through their pads
# The chip builds no tree for them. A forwarded clock reaches its port through
# the divider flop and an output pad like the data that it strobes, and a
# receive clock reaches its slice through an input pad like its data.
set_propagated_clock [get_clocks {tx_clk0 tx_clk1 rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

keep_lane_nets

# Repair slew, capacitance and fanout, and split the tie cells
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
# Free the scan enable and test mode while repairing
# The functional constraints hold scan_en and test_mode low, and repair leaves
# a constant net alone, so the scan enable would keep its fanout of some 4,900
# flops, and the test_mode pad its 21 pins unbuffered (a 4.056 ns edge in run
# repair-1).
# No buffer smaller than buf_2 from here on: with buf_1 allowed, this repair
# built a chain of six buf_1 on the core reset's distribution into the Kalman
# filter's registers (run repair-1).
set_dont_use {sg13g2_buf_1}
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Legalize, letting buffers that repair left over a slice move out to the spine
detailed_placement -max_displacement {800 800}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair setup at the slow corner, with no buffer smaller than buf_2
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains

# Repair again with buf_4 and larger, then by sizing alone
set_dont_use {sg13g2_buf_2}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
detailed_placement -max_displacement {800 800}
optimize_mirroring
check_placement -verbose

# Connect the supply pins of new cells and fail on any left open
global_connect
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  utl::error FLW 31 "supply pins left open: [lrange $open_pins 0 19]"
}

# Report timing and size
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $report_dir/place_paths.rpt
report_design_area
puts [format "chip: setup wns %.3f ns, tns %.3f ns at the slow corner" [sta::worst_slack -max] [sta::total_negative_slack -max]]
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  puts [format "chip: worst %-9.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

save_chip 3_place
