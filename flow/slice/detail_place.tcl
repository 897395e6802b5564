# Slice detailed placement and placement checks

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 3_3_resize
set block [ord::get_db_block]

# Put a diode beside each gate of the input ports' nets
# The antenna rule counts a diode only from the metal that joins it to the
# gate, and the chip's wire reaches the pin from outside on Metal3 or above.
# A diode against the gate's cell is joined to it on the lowest layers,
# whatever layers the route from the pin climbs to. The rows at the ports are
# full, so the cells are first legalized with the diode's width kept free west
# of each such gate, and the diodes then go into those gaps: put in after the
# clock tree, without the gaps, they were legalized up to 48 um away, where
# only Metal5 joined them. The clock ports and the scan enable, whose nets the
# clock tree and repair stages buffer, get theirs at global routing.
source $::env(PROJECT_ROOT)/flow/diodes.tcl
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input_gates [input_gates_without_diodes $block $diode_reach $diode_max_gates $clock_ports]
set gate_cells [get_cells [lsort -unique [lmap iterm $input_gates {string map {[ \\[ ] \\]} [[$iterm getInst] getName]}]]]
set diode_sites [expr {[lindex [diode_size] 0] / [[lindex [$block getRows] 0] getSpacing]}]
set_placement_padding -instances $gate_cells -left $diode_sites

# Legalize, then put the diodes into the gaps
detailed_placement
set_placement_padding -instances $gate_cells -left 0
set input_diodes [diodes_beside_gates $block antenna $input_gates]
puts "slice: $input_diodes diodes beside the gates of the input ports' nets"
detailed_placement
report_diode_moves slice

# Hold the diodes and their gates where they stand
# The legalizer of later stages moves placed cells to make room for new ones;
# after the clock tree stage it had moved such pairs up to 24 um apart.
foreach iterm $input_gates {
  [$iterm getInst] setPlacementStatus FIRM
}
dict for {name target} $diode_targets {
  [$block findInst $name] setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose
save_slice 3_4_detail_place

# Check that every endpoint is constrained
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
  utl::error FLW 10 "check_setup is not clean"
}

# Check the macro: placed and fixed, on the grid, inside the core, in its orientation, clear of rows
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 11 "$name is not fixed"
  }
  if {$x % $grid || $y % $grid} {
    utl::error FLW 12 "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 13 "$name lies outside the core"
  }
  if {[$inst getOrient] ne $sram_orientation} {
    utl::error FLW 14 "$name is [$inst getOrient], not $sram_orientation"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      utl::error FLW 15 "row [$row getName] runs under $name"
    }
  }
  puts "slice: macro $name legal at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]"
}

# Check that every supply pin is on its net and that both grids reach every cell
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "slice: open supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  utl::error FLW 16 "$open_supplies supply pins are open"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing; setup binds at the slow corner and hold at the fast one
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $build_dir/reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end > $build_dir/reports/place_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/reports/place_hold.txt
report_design_area

save_slice 3_place
