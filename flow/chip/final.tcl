# Chip final database

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip $::env(CHIP_FINAL_SOURCE)
set block [ord::get_db_block]

# Connect every supply pin and fail on one left open
# The output lane cells that the clock-tree stage keeps from repair are
# skipped by global_connect, so they are released for it.
set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  utl::error FLW 50 "supply pins left open: [lrange $open_pins 0 19]"
}

# Write the database, its DEF for streaming, and the die size for the seal ring
save_chip 6_final
write_def $build_dir/6_final.def
set die [$block getDieArea]
set size [open $build_dir/reports/die_size.txt w]
puts $size [ord::dbu_to_microns [$die xMax]]
close $size
report_design_area
