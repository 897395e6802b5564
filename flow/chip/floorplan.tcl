# Chip floorplan

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 1_synth
set block [ord::get_db_block]

# Keep the cells that the RTL instantiates while ABC's buffers go
# Clock muxes and clock gates are named by their RTL instance, whereas cells
# from ABC are named _N_. The mark is lifted again, since repair must be free to
# buffer the nets into these cells.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^_\d+_$} $name] && ![string match {*$_*} $name] && [[$inst getMaster] getType] eq "CORE"} {
    lappend kept $name
  }
}
if {[llength $kept]} {
  set_dont_touch [get_cells $kept]
}
puts "chip: kept [llength $kept] cells of the RTL"

# Remove the buffers that ABC inserted
remove_buffers
if {[llength $kept]} {
  unset_dont_touch [get_cells $kept]
}

# Replace every flop by its scan twin
# The kit's scan replacement crashes once the power grid exists, so it runs
# here. The chains are stitched after global placement.
scan_replace

# Count the spine's cells and the macros
set cells 0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set flops [llength [all_registers -cells -edge_triggered]]
puts [format "chip: spine scan netlist %d cells (%d flops), %.0f um2 of cells" $cells $flops $cell_area]
dict for {name count} $macros {
  puts "chip: $count x $name"
}

# Size the core from the slices and the column
lassign [master_size $slice_master] slice_width slice_height
set core_columns [expr {int(round((2 * $slice_width + $column_width) / $site_width))}]
set core_width [expr {$core_columns * $site_width}]
set core_rows [expr {int(ceil($core_width / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set die_size [expr {ceil(max($core_width, $core_height) + 2 * $core_margin)}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "chip: die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f, slices %.2f x %.2f um" \
  $die_size $die_size $core_width $core_height $core_margin $core_margin $slice_width $slice_height]

# Check that the pad ring fits the die
set pad_row [expr {$die_size - 2 * ($bondpad_size + $sealring_offset + $pad_length)}]
set pad_room 0.0
dict for {row names} $pad_order {
  set pad_room [expr {max($pad_room, [pad_row_length $names])}]
}
if {$pad_row < $pad_room} {
  utl::error FLW 4 [format "the pad ring needs %.0f um a side and the core gives %.0f um" $pad_room $pad_row]
}
puts [format "chip: pad row %.0f um a side, %.0f um needed on the longest edge" $pad_row $pad_room]

# Lay tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_chip 2_1_floorplan
