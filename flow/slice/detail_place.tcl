# Slice detailed placement and placement checks

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 3_3_resize
set block [ord::get_db_block]

# Legalize
detailed_placement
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
