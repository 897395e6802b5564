# Floorplan whose core is some rows short

read_db $::env(NEGATIVE_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Lower the core's top edge and remove the rows above it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top [expr {[$core yMax] - $::env(NEGATIVE_ROWS) * $row_height}]
set area [odb::Rect]
$area init [$core xMin] [$core yMin] [$core xMax] $top
$block setCoreArea $area
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "negative: core top lowered by $::env(NEGATIVE_ROWS) rows to [ord::dbu_to_microns $top] um, $removed rows removed"

write_db $::env(NEGATIVE_TARGET)
puts "negative: wrote $::env(NEGATIVE_TARGET)"
