# Chip macro placement

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 2_2_pad_ring
set block [ord::get_db_block]
lassign [core_origin] core_x core_y
set core_box [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_top [ord::dbu_to_microns [$core_box yMax]]

# Snap a coordinate to the site or row grid of the core
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Place a macro and fix it
proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "chip: %s at %.2f %.2f %s" $name $x $y $orientation]
}

# Place the slices against their pad edges
lassign [master_size $slice_master] slice_width slice_height
set east_x [expr {$core_right - $slice_width}]
set north_y [expr {$core_y + $slice_height + $slice_channel}]
set slice_locations [dict create \
  u_slice0 [list $core_x $core_y] u_slice1 [list $core_x $north_y] \
  u_slice2 [list $east_x $core_y] u_slice3 [list $east_x $north_y]]
dict for {name orientation} $slice_orientations {
  place_fixed $name {*}[dict get $slice_locations $name] $orientation
}

# Check that the column holds a delay line with its halo
lassign [master_size $delay_line_master] sram_width sram_height
set column_left [expr {$core_x + $slice_width}]
set column_width [expr {$east_x - $column_left}]
set side_channel [expr {($column_width - $sram_width) / 2}]
puts [format "chip: spine column %.2f um wide, %.2f um beside each delay line" $column_width $side_channel]
if {$side_channel < 2 * $sram_halo} {
  utl::error FLW 20 "the spine column is too narrow for the delay lines"
}

# Stand the delay lines in facing pairs along the column
# Each pair turns its pin edges towards a shared logic strip, so the lower
# macro is mirrored. The first pair of each half lies next to the adder band.
set delay_lines [instances_of $delay_line_master]
if {[llength $delay_lines] != 8} {
  utl::error FLW 21 "found [llength $delay_lines] delay lines, not 8"
}
set sram_x [snap [expr {$column_left + ($column_width - $sram_width) / 2}] $core_x $site_width]
set adder_y [expr {$core_y + $slice_height + $slice_channel / 2}]
set pair_height [expr {2 * $sram_height + $pair_strip}]
set top [expr {$adder_y - $adder_band / 2}]
foreach pair $south_pairs {
  lassign $pair inner outer
  set upper_y [snap [expr {$top - $sram_height}] $core_y $row_height]
  set lower_y [snap [expr {$upper_y - $pair_strip - $sram_height}] $core_y $row_height]
  place_fixed [lindex $delay_lines $inner] $sram_x $upper_y R0
  place_fixed [lindex $delay_lines $outer] $sram_x $lower_y MX
  set top [expr {$lower_y - $pair_gap}]
}
set bottom [expr {$adder_y + $adder_band / 2}]
foreach pair $north_pairs {
  lassign $pair inner outer
  set lower_y [snap $bottom $core_y $row_height]
  set upper_y [snap [expr {$lower_y + $sram_height + $pair_strip}] $core_y $row_height]
  place_fixed [lindex $delay_lines $inner] $sram_x $lower_y MX
  place_fixed [lindex $delay_lines $outer] $sram_x $upper_y R0
  set bottom [expr {$upper_y + $sram_height + $pair_gap}]
}

# Lay the tracker store along the south edge of the north band
set tracker [instances_of $tracker_master]
if {[llength $tracker] != 1} {
  utl::error FLW 22 "found [llength $tracker] tracker stores, not 1"
}
set band_y [expr {$north_y + $slice_height}]
set tracker_y [snap [expr {$band_y + $tracker_gap}] $core_y $row_height]
place_fixed $tracker $core_x $tracker_y $tracker_orientation
puts [format "chip: north band %.2f um high, delay lines end %.2f um below it" \
  [expr {$core_top - $band_y}] [expr {$band_y - $bottom + $pair_gap}]]

# Keep rows clear of the macros and their halos
# Rows narrower than a side channel are dropped as well. The strips between a
# delay line and a slice are routing channels, and no TopMetal1 strap of each
# net fits in them to feed their rails.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $side_channel

# Keep cells out of the channels between the slices
# Nothing of the spine belongs there, and cells placed there would stand far
# from their logic. The channels' rows are removed too, since no TopMetal1
# strap crosses them to feed their rails.
set dbu [$block getDbUnitsPerMicron]
foreach x [list $core_x $east_x] {
  set x0 [expr {round($x * $dbu)}]
  set x1 [expr {round(($x + $slice_width) * $dbu)}]
  set y0 [expr {round(($core_y + $slice_height) * $dbu)}]
  set y1 [expr {round($north_y * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
    }
  }
}

save_chip 2_3_macro_place
