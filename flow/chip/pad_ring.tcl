# Chip pad ring

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 2_1_floorplan
set block [ord::get_db_block]

# Pad order
# Every edge has 25 slots, listed from south to north on the west and east
# edges and from west to east on the south and north edges. A lane's pads
# follow its slice's pins, so the mirrored slices take their lanes in reverse.
set pad_order [dict create \
  IO_WEST {
    pad_rx_data0_0 pad_rx_data0_1 pad_rx_data0_2 pad_rx_data0_3 pad_rx_frame_0
    pad_rx_clk_0 pad_rx_data0_4 pad_rx_data0_5 pad_rx_data0_6 pad_rx_data0_7
    pad_rx_data1_7 pad_rx_data1_6 pad_rx_data1_5 pad_rx_data1_4 pad_rx_clk_1
    pad_rx_frame_1 pad_rx_data1_3 pad_rx_data1_2 pad_rx_data1_1 pad_rx_data1_0
    pad_vdd_west_20 pad_vss_west_21 pad_iovdd_west_22 pad_vdd_west_23 pad_vss_west_24
  } \
  IO_EAST {
    pad_rx_data2_0 pad_rx_data2_1 pad_rx_data2_2 pad_rx_data2_3 pad_rx_frame_2
    pad_rx_clk_2 pad_rx_data2_4 pad_rx_data2_5 pad_rx_data2_6 pad_rx_data2_7
    pad_rx_data3_7 pad_rx_data3_6 pad_rx_data3_5 pad_rx_data3_4 pad_rx_clk_3
    pad_rx_frame_3 pad_rx_data3_3 pad_rx_data3_2 pad_rx_data3_1 pad_rx_data3_0
    pad_vdd_east_20 pad_vss_east_21 pad_iovss_east_22 pad_vdd_east_23 pad_vss_east_24
  } \
  IO_SOUTH {
    pad_vdd_south_0 pad_iovdd_south_1 pad_test_mode pad_iovss_south_3 pad_tx_data0_0
    pad_tx_data0_1 pad_tx_data0_2 pad_tx_data0_3 pad_tx_data0_4 pad_tx_data0_5
    pad_tx_frame_0 pad_vss_south_11 pad_core_clk pad_rst_n pad_vdd_south_14
    pad_tx_clk_0 pad_tx_data0_6 pad_tx_data0_7 pad_tx_data0_8 pad_tx_data0_9
    pad_tx_data0_10 pad_tx_data0_11 pad_scan_en pad_iovdd_south_23 pad_vss_south_24
  } \
  IO_NORTH {
    pad_vss_north_0 pad_iovss_north_1 pad_spi_sck pad_spi_cs_n pad_spi_mosi
    pad_spi_miso pad_iovdd_north_6 pad_tx_data1_0 pad_tx_data1_1 pad_tx_data1_2
    pad_tx_data1_3 pad_tx_data1_4 pad_tx_data1_5 pad_tx_frame_1 pad_vdd_north_14
    pad_vss_north_15 pad_tx_clk_1 pad_tx_data1_6 pad_tx_data1_7 pad_tx_data1_8
    pad_tx_data1_9 pad_tx_data1_10 pad_tx_data1_11 pad_iovss_north_23 pad_vdd_north_24
  }]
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

# Spread the slots evenly at a whole-micron pitch
set die_size [ord::dbu_to_microns [[$block getDieArea] xMax]]
set row_start [expr {$bondpad_size + $sealring_offset + $pad_length}]
set pad_row [expr {$die_size - 2 * $row_start}]
set pad_pitch [expr {floor(($pad_row - $pad_min_gap) / $pad_slots)}]
set pad_first_offset [expr {floor(($pad_row - ($pad_slots - 1) * $pad_pitch - $pad_width) / 2)}]
puts [format "chip: pads at a pitch of %.0f um, the first %.0f um from the corner" $pad_pitch $pad_first_offset]

# Place each pad in its slot, adding the supply pads
set placed 0
dict for {row names} $pad_order {
  if {[llength $names] != $pad_slots} {
    utl::error FLW 10 "$row lists [llength $names] pads, not $pad_slots"
  }
  set slot 0
  foreach name $names {
    set offset [expr {$row_start + $pad_first_offset + $slot * $pad_pitch}]
    if {[regexp {^pad_(vdd|vss|iovdd|iovss)_} $name -> supply]} {
      place_pad -master [dict get $supply_masters $supply] -row $row -location $offset $name
    } else {
      if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 11 "no pad $name in the netlist"
      }
      place_pad -row $row -location $offset $name
    }
    incr slot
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

# Fill the corners and the gaps between pads
# The filler between every two pads also keeps supply pads from abutting, which
# breaks the kit's rules for some of them.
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
