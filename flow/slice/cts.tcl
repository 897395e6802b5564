# Slice clock trees and repair

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 3_place
set block [ord::get_db_block]

# Find the capture flops and the input cell of each lane pin
set lane_ports [concat [lsort -dictionary [lmap port [get_ports {rx_data[*]}] {get_full_name $port}]] rx_frame]
set capture_flops {}
set lane_inputs {}
foreach port $lane_ports {
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
      lappend loads $iterm
    }
  }
  set input [[lindex $loads 0] getInst]
  set flops {}
  foreach iterm [[[$input findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [llength $flops] != 2} {
    utl::error FLW 42 "$port does not reach two capture flops through one input cell"
  }
  lappend lane_inputs $input
  lappend capture_flops {*}$flops
}

# Split them by the edge that they capture on
set falling {}
foreach cell [all_registers -cells -edge_triggered -fall_clock rx_clk] {
  dict set falling [[sta::sta_to_db_inst $cell] getName] 1
}
set capture [dict create rise {} fall {}]
foreach inst $capture_flops {
  dict lappend capture [expr {[dict exists $falling [$inst getName]] ? "fall" : "rise"}] $inst
}
dict for {edge insts} $capture {
  puts "slice: [llength $insts] $edge-edge capture flops"
  if {[llength $insts] != [llength $lane_ports]} {
    utl::error FLW 40 "[llength $insts] $edge-edge capture flops, not [llength $lane_ports]"
  }
}

# Make each lane input a delay cell of the capture branch's type
# Data and clock then cross the same kind of cell to the capture flops, so
# that they drift alike between corners, and the rising-edge flops keep
# their hold time against the late clock of their branch.
foreach input $lane_inputs {
  $input swapMaster [[ord::get_db] findMaster $lane_input_cell]
}

# Take the capture flops off the lane clock, so that the tree leaves them out
# The falling-edge flops lose their inverter with them.
set lane_mux [$block findInst u_lane_clock_mux.u_mux]
set lane_clock [[$lane_mux findITerm X] getNet]
set old_drivers {}
foreach inst $capture_flops {
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [$driver getInst] ne $lane_mux} {
    lappend old_drivers [$driver getInst]
  }
  $clock_pin disconnect
}
foreach inst [lsort -unique $old_drivers] {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1} {
    utl::error FLW 41 "[$inst getName] drives more than the capture flops"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Build the trees of both clocks
# The test clock input of the lane clock mux is left open meanwhile, or the
# core clock's tree would take in the lane clock's. Leaves take at most eight
# sinks, the fanout limit of the kit's cells.
set test_clock_pin [$lane_mux findITerm A1]
set core_clock [$test_clock_pin getNet]
$test_clock_pin disconnect
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets
$test_clock_pin connect $core_clock

# Buffer the test clock beside the core clock pin
# It runs across the slice to the lane clock mux and would otherwise load the
# root of the core clock's tree with the whole wire.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set test_buffer_location [list [expr {[ord::dbu_to_microns [$pin_box xMin]] - 20.0}] [ord::dbu_to_microns [$pin_box yMin]]]
insert_buffer -buffer_cell $test_clock_buffer_cell -load_pins [get_pins u_lane_clock_mux.u_mux/A1] \
  -location $test_buffer_location -buffer_name test_clock_buffer -net_name test_clock

# Delay the lane clock's tree to the capture branch
# Counted from the chip's clock pad, the capture flops see the pad's slow edge
# on the falling-edge branch and the delay cell on the rising-edge branch, and
# a bare tree would lead them by about 0.45 ns of the lane clock's 0.5 ns skew.
# The delay cell stands beside the tree's root, so that the mux still drives
# the wire to it.
set tree_roots {}
foreach iterm [$lane_clock getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set root_location [lmap dbu [[$iterm getInst] getLocation] {ord::dbu_to_microns $dbu}]
  }
}
set lane_tree_delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $lane_tree_delay_cell \
  -load_pins [get_pins $tree_roots] -location $root_location -buffer_name lane_tree_delay -net_name lane_tree]]

# Add a cell beside a group of capture flops
proc add_branch_cell {master name input output insts} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {max($x, $inst_x + [[$inst getMaster] getWidth])}]
    incr y $inst_y
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x [expr {$y / [llength $insts]}]
  $cell setPlacementStatus PLACED
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $cell
}

# Split a group of flops by height into an upper and a lower half
proc halves {insts} {
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $insts]
  set middle [expr {[llength $sorted] / 2}]
  return [list upper [lrange $sorted 0 [expr {$middle - 1}]] lower [lrange $sorted $middle end]]
}

# Give the capture flops their own branch from the lane clock mux
# The falling-edge flops hang on one inverter per half. The rising-edge flops
# follow a delay cell, then one buffer per half: the delay equals the clock
# pad's difference between its slow falling and fast rising edge, so that both
# capture clocks arrive together at the chip's pin.
set rise_delay_net [odb::dbNet_create $block capture_rise_delayed]
set branch_cells [list [add_branch_cell $rise_delay_cell capture_rise_delay $lane_clock $rise_delay_net [dict get $capture rise]]]
dict for {half insts} [halves [dict get $capture rise]] {
  set net [odb::dbNet_create $block capture_rise_clock_$half]
  lappend branch_cells [add_branch_cell $rise_buffer_cell capture_rise_buffer_$half $rise_delay_net $net $insts]
  foreach inst $insts {
    [$inst findITerm CLK] connect $net
  }
}
dict for {half insts} [halves [dict get $capture fall]] {
  set net [odb::dbNet_create $block capture_fall_clock_$half]
  lappend branch_cells [add_branch_cell $fall_inverter_cell capture_fall_inverter_$half $lane_clock $net $insts]
  foreach inst $insts {
    [$inst findITerm CLK] connect $net
  }
}

# Keep repair off the capture paths
# The cells are connected to the supplies first, which global_connect skips on
# a cell that is marked dont_touch.
global_connect
foreach inst [concat $lane_inputs $branch_cells $lane_tree_delay] {
  $inst setDoNotTouch 1
}

# Keep repair off the lane data nets as well
# A buffer that setup or hold repair puts between an input cell and one of its
# capture flops delays that flop's data behind the other bits and widens the
# capture skew at the chip's pins (design review, finding 14). The nets are
# released after the repair below, so that the routing stages can still give
# them antenna diodes.
set lane_data_nets [lmap input $lane_inputs {[$input findITerm X] getNet}]
foreach net $lane_data_nets {
  $net setDoNotTouch 1
}

# Keep repair off the input ports' nets that have their diodes
# Each gate on such a net has a diode beside it; a buffer that repair put on
# the net would be a gate without one. Hold and setup buffers go after the
# port's input buffer instead.
set input_port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
      lappend input_port_nets $net
      $net setDoNotTouch 1
      break
    }
  }
}
puts "slice: [llength $input_port_nets] input ports' nets kept from repair"

# Time from the built tree
# Reading the constraints again places the port delays at the registers' mean clock arrival.
set ::clock_tree_built 1
read_slice_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the capture clock latency of each edge at each corner
# The lane clock's rising edge reaches the rising-edge flops and its falling
# edge the falling-edge flops.
proc report_capture_clocks {} {
  global capture
  report_worst_slack -max
  set fall_time [expr {[get_property [get_clocks rx_clk] period] / 2}]
  foreach edge {rise fall} mark {^ v} offset [list 0.0 $fall_time] {
    set latencies {}
    foreach inst [dict get $capture $edge] {
      set vertex [lindex [[get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] vertices] 0]
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \^max rx_clk (\S) \(clock prop\)} [$path tag] -> scene source] && $source eq $mark} {
          dict lappend latencies $scene [expr {[sta::time_sta_ui [$path arrival]] - $offset}]
        }
      }
      $paths finish
    }
    dict for {scene values} $latencies {
      puts [format "slice: %s-edge capture clocks at %s from %.3f to %.3f ns" $edge $scene \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}
report_capture_clocks

# Repair slew, capacitance and fanout, the scan enable's included
repair_design

# Repair setup at the slow corner, then hold at both corners with a margin
# Repair can put dozens of rebuffer cells in a row on a path that then still
# fails, so every such chain is removed before a last round by sizing alone.
repair_timing -setup -setup_margin 0.15 -repair_tns 100
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName] [[$driver getInst] getName]
  }
}
set chained [lsort -unique $chained]
puts "slice: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.08
foreach net [concat $lane_data_nets $input_port_nets] {
  $net setDoNotTouch 0
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing and the trees
report_capture_clocks
report_slice_timing cts
report_design_area

save_slice 4_cts
