# Chip pad ring

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 2_1_floorplan
set block [ord::get_db_block]

set supply_masters [dict create \
  vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss]

# Connect the pads' supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the bond pads and the seal ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bondpad_size + $sealring_offset}]

# Place each edge's pads in order, centred on the edge
set die_size [ord::dbu_to_microns [[$block getDieArea] xMax]]
set row_start [expr {$bondpad_size + $sealring_offset + $pad_length}]
set pad_row [expr {$die_size - 2 * $row_start}]
set placed 0
dict for {row names} $pad_order {
  set gaps [concat [pad_gaps $names] 0.0]
  set offset [expr {$row_start + floor(($pad_row - [pad_row_length $names]) / 2)}]
  puts [format "chip: %s holds %d pads from %.0f um" $row [llength $names] $offset]
  foreach name $names gap $gaps {
    set supply [pad_supply $name]
    if {$supply ne ""} {
      place_pad -master [dict get $supply_masters $supply] -row $row -location $offset $name
    } else {
      if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 11 "no pad $name in the netlist"
      }
      place_pad -row $row -location $offset $name
    }
    set offset [expr {$offset + $pad_width + $gap}]
    incr placed
  }
}
puts "chip: placed $placed pads"

# Fail on a pad of the netlist that has no slot
set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 12 "pads without a slot: $unplaced"
}

# Fill the corners, the gaps beside supply pads and the ends of each edge
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Add the bond pads and put the ports on them
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pads
place_io_terminals */pad
remove_io_rows
global_connect

save_chip 2_2_pad_ring
