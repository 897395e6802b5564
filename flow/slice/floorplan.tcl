# Slice floorplan

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 1_synth
set block [ord::get_db_block]

# Keep the cells that the RTL instantiates
# Clock muxes, clock gates and any delay cells of the capture clock branch are
# named by their RTL instance, whereas cells from ABC are named _N_ and flops
# carry a $_DFF suffix.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^_\d+_$} $name] && ![string match {*$_*} $name] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
puts "slice: kept [llength $kept] cells of the RTL: [join [lmap inst $kept {$inst getName}] {, }]"

# Give every constant input its own tie cell
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib [get_name [get_property [lindex [get_lib_cells */[file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 0 $lib/$tie
}

# Remove the buffers that ABC inserted
# The kept cells are released again at once, because global_connect skips a
# cell that is marked dont_touch and would leave its supplies open.
remove_buffers
foreach inst $kept {
  $inst setDoNotTouch 0
}

# Replace every flop by its scan twin before the power grid exists
scan_replace

# Count cells of the scan netlist
set cells 0
set buffers 0
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
    incr buffers
  }
}
set flops [llength [all_registers -cells -edge_triggered]]
puts [format "slice: scan netlist %d cells (%d buffers, %d flops), %.0f um2 of cells, %.0f um2 of macro" \
  $cells $buffers $flops $cell_area $sram_area]

# Report the outline that this netlist needs at the target utilization
# The core is as wide as the macro, or square if that is wider, and a whole
# number of rows high.
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set needed_area [expr {($cell_area + $sram_area) / $target_utilization}]
set needed_width [expr {ceil(max($sram_width, sqrt($needed_area)) / $track_pitch_x) * $track_pitch_x}]
set needed_height [expr {ceil($needed_area / $needed_width / $row_height) * $row_height}]
puts [format "slice: at %.0f%% this netlist needs a die of %.2f x %.2f um" [expr {100 * $target_utilization}] \
  [expr {$needed_width + 2 * $core_margin_x}] [expr {$needed_height + 2 * $core_margin_y}]]

# Size the core
set core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
set utilization [expr {($cell_area + $sram_area) / $core_area}]
puts [format "slice: outline %.2f x %.2f um, starting utilization %.1f%% (target %.0f%%)" \
  $die_width $die_height [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# Lay tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# Place the alignment buffer in the south-west corner of the core
set sram_name [get_full_name [lindex [get_cells -filter "ref_name == $sram_master" *] 0]]
set core_box [$block getCoreArea]
set sram_x [ord::dbu_to_microns [$core_box xMin]]
set sram_y [ord::dbu_to_microns [$core_box yMin]]
place_macro -macro_name $sram_name -location [list $sram_x $sram_y] -orientation $sram_orientation -exact
puts "slice: $sram_name at $sram_x $sram_y $sram_orientation"

# Keep rows clear of the macro and its halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Place a group of pins along the west or east edge, one pitch apart
proc place_edge_pins {ports edge y_start pitch} {
  global die_width pin_layer_east_west pin_depth pin_width track_pitch_y
  set x [expr {$edge eq "west" ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
  set y [expr {round($y_start / $track_pitch_y) * $track_pitch_y}]
  foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer_east_west -location [list $x $y] \
      -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# Order a bus from its highest bit down
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -decreasing -dictionary $names]
}

# Place the lane pins on the west edge, the lane clock in the middle of its data
# The scan inputs follow below rx_data[0]
set lane_data [bus_ports {rx_data[*]}]
set lane_pins [concat [lrange $lane_data 0 3] rx_clk rx_frame [lrange $lane_data 4 end]]
set lane_top [expr {$lane_pin_center_y + $lane_pin_pitch * ([llength $lane_pins] - 1) / 2.0}]
place_edge_pins [concat $lane_pins [bus_ports {scan_in[*]}]] west $lane_top $lane_pin_pitch

# Place the spine pins on the east edge near the die centre
set spine_ports [concat core_clk rst_n test_mode scan_en scan_through \
  [bus_ports psum_*] [bus_ports stat_*] [bus_ports frame_*] [bus_ports bcast_*] [bus_ports ctrl_*]]
place_edge_pins $spine_ports east $spine_pin_top_y $spine_pin_pitch

# Place the scan outputs on the east edge near the south pads
place_edge_pins [bus_ports {scan_out[*]}] east $scan_out_pin_y $spine_pin_pitch

# Place the lane's capture flops in the row of their pin, beside the west edge
# Every data and frame bit then reaches its rising-edge and falling-edge flop
# over the same short wire, and the lane clock mux sits beside rx_clk.
proc row_at {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc place_beside_pin {port insts} {
  global capture_x
  set bterm [[ord::get_db_block] findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set row [row_at [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set x [ord::microns_to_dbu $capture_x]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Find the gate that passes rx_data[2] to scan_through
# It stands in the row of its lane pin after the two capture flops, so that
# the lane net stays as short as the others and the long wire to the east
# edge hangs on the gate's output.
set through_driver [[[$block findBTerm scan_through] getNet] getFirstOutput]
set through_gate [expr {$through_driver eq "NULL" ? "" : [$through_driver getInst]}]
set through_lane [[$block findBTerm {rx_data[2]}] getNet]
if {$through_gate eq "" || [lsearch -exact [lmap iterm [$through_gate getITerms] {$iterm getNet}] $through_lane] < 0} {
  utl::error FLW 4 "scan_through is not driven by a gate on rx_data\[2\]"
}
puts "slice: scan_through from [$through_gate getName] ([[$through_gate getMaster] getName])"

foreach port [concat $lane_data rx_frame] {
  set flops {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] != 2} {
    utl::error FLW 3 "$port reaches [llength $flops] capture flops, not two"
  }
  set row_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  if {[[$block findBTerm $port] getNet] eq $through_lane} {
    lappend row_cells $through_gate
  }
  place_beside_pin $port $row_cells
}
set clock_mux [[lindex [[[$block findBTerm rx_clk] getNet] getITerms] 0] getInst]
place_beside_pin rx_clk [list $clock_mux]

# Fail on a port without a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 2 "ports without a pin: $unplaced"
}

save_slice 2_1_floorplan
