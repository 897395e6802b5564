# Spine scan chains

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 3_1_global_place
read_chip_constraints
set block [ord::get_db_block]

# Find the net of an instance pin, failing on an open one
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 41 "$inst_name/$pin is open"
  }
  return $net
}

# Give a flop's output a net, creating one for an open pin
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Find the scan flops of the spine and sort them by clock
# In test_mode every domain takes core_clk.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set domain_of {}
foreach {domain clock edge} {
  spi_fall spi_sck -fall_clock spi_rise spi_sck -rise_clock
  lane0 tx_clk0_lane -rise_clock lane1 tx_clk1_lane -rise_clock
} {
  foreach cell [all_registers -cells -edge_triggered $edge [get_clocks $clock]] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $domain
  }
}
set groups [dict create core {} spi_fall {} spi_rise {} lane0 {} lane1 {}]
foreach inst $scan_flops {
  set name [$inst getName]
  dict lappend groups [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "core"}] $inst
}
dict for {domain insts} $groups {
  puts "chip: [llength $insts] scan flops on $domain"
}

# Link each flop whose output feeds only the data pin of one other flop of its group
# A synchronizer's first stage is then followed by its second stage, so no
# chain ends on a first stage and the shift path adds no load to it.
proc linked_units {insts} {
  set member {}
  foreach inst $insts {
    dict set member [$inst getName] $inst
  }
  set next {}
  set previous {}
  foreach inst $insts {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $q]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set target [[$load getInst] getName]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $member $target] && ![dict exists $previous $target]} {
      dict set next [$inst getName] $target
      dict set previous $target [$inst getName]
    }
  }
  set units {}
  set used {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $previous $name] || [dict exists $used $name]} {
      continue
    }
    set unit {}
    while {![dict exists $used $name]} {
      dict set used $name 1
      lappend unit [dict get $member $name]
      if {![dict exists $next $name]} {
        break
      }
      set name [dict get $next $name]
    }
    lappend units $unit
  }
  foreach inst $insts {
    if {![dict exists $used [$inst getName]]} {
      lappend units [list $inst]
      dict set used [$inst getName] 1
    }
  }
  return $units
}

# Order units in serpentine bands, ending in the southmost band or, northward, the northmost
proc serpentine {units {northward 0}} {
  if {![llength $units]} {
    return {}
  }
  set ys [lmap unit $units {lindex [[lindex $unit 0] getLocation] 1}]
  set xs [lmap unit $units {lindex [[lindex $unit 0] getLocation] 0}]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) *
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0))}]
  set band [expr {max(3780.0, sqrt(3.0 * $area / [llength $units]))}]
  set top [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach unit $units x $xs y $ys {
    lappend keyed [list [expr {int(($top - $y) / $band)}] $x $unit]
  }
  set bands {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    dict lappend bands [lindex $item 0] [lindex $item 2]
  }
  set indices [lsort -integer [dict keys $bands]]
  if {$northward} {
    set indices [lreverse $indices]
  }
  set ordered {}
  set flip 0
  foreach index $indices {
    set row [dict get $bands $index]
    if {$flip} {
      set row [lreverse $row]
    }
    set flip [expr {!$flip}]
    foreach unit $row {
      lappend ordered {*}$unit
    }
  }
  return $ordered
}

# Split units by the x of their first flop, the first count flops to the west
proc split_west {units count} {
  set sorted [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [[lindex $unit 0] getLocation] 0]}]]
  set west {}
  set east {}
  set taken 0
  foreach item $sorted {
    if {$taken < $count} {
      lappend west [lindex $item 0]
      incr taken [llength [lindex $item 0]]
    } else {
      lappend east [lindex $item 0]
    }
  }
  return [list $west $east]
}

# Size the chains alike and share the core flops by location
# Chains 0 and 1 end at the south lane's pads and chains 2 and 3 at the north
# lane's. Lane 0 closes chain 0, lane 1 closes chain 3, and the SPI side, in
# the north band, opens chain 3. Its falling-edge flop cannot take a chain's
# input from a pad, which changes until half a period after the rising edge,
# so it follows the SPI side's rising-edge flops and shifts as a half stage.
set target [expr {([llength $scan_flops] + 3) / 4}]
set lane0 [dict get $groups lane0]
set lane1 [dict get $groups lane1]
set spi_count [expr {[llength [dict get $groups spi_fall]] + [llength [dict get $groups spi_rise]]}]
set share0 [expr {$target - [llength $lane0]}]
set share3 [expr {$target - [llength $lane1] - $spi_count}]
set core_units [lsort -integer -index 1 [lmap unit [linked_units [dict get $groups core]] {
  list $unit [lindex [[lindex $unit 0] getLocation] 1]
}]]
set south {}
set north {}
set taken 0
foreach item $core_units {
  if {$taken < $share0 + $target} {
    lappend south [lindex $item 0]
    incr taken [llength [lindex $item 0]]
  } else {
    lappend north [lindex $item 0]
  }
}
lassign [split_west $south $share0] core0 core1
lassign [split_west $north $share3] core3 core2

set chains [list \
  [concat [serpentine $core0] [serpentine [linked_units $lane0]]] \
  [serpentine $core1] \
  [serpentine $core2 1] \
  [concat [serpentine [linked_units [dict get $groups spi_rise]] 1] [dict get $groups spi_fall] \
    [serpentine $core3 1] [serpentine [linked_units $lane1] 1]]]

# Chain ends
# Each chain's input pad is a lane pad, which drives only its slice. The slice
# passes the pad's value out at its inner edge in test_mode, and the chain
# starts there.
set chain_inputs {u_slice0 u_slice1 u_slice2 u_slice3}
set chain_outputs {pad_tx_data0_4 pad_tx_data0_5 pad_tx_data1_4 pad_tx_data1_5}

# Move a cell's location out of any block it falls in, to the block's nearer side
# A side that leaves the core is not taken.
proc outside_blocks {x y width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set gap [ord::microns_to_dbu 2.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set sides {}
    foreach side [list [expr {[$box xMin] - $width - $gap}] [expr {[$box xMax] + $gap}]] {
      if {$side >= [$core xMin] && $side + $width <= [$core xMax]} {
        lappend sides [list [expr {abs($side - $x)}] $side]
      }
    }
    set x [lindex [lsort -real -index 0 $sides] 0 1]
  }
  return [list $x $y]
}

# Stitch one chain from its slice's feed-through to its output pad
# A buffer beside the slice pin takes the chain input, and repeaters carry it
# to the first flop. At the output, the gate that forces the pad low in
# test_mode becomes a mux that selects the chain's end, as for the slices'
# chains.
proc stitch {index flops input_slice output_pad} {
  global block
  set scan_enable [pin_net pad_scan_en p2c]
  set input_net [pin_net $input_slice scan_through]

  # Buffer the chain input beside the slice pin
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  lassign [[[$block findInst $input_slice] findITerm scan_through] getAvgXY] found pin_x pin_y
  lassign [outside_blocks $pin_x $pin_y [$buffer_master getWidth]] x y
  set buffer [odb::dbInst_create $block $buffer_master "scan_input_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm X] connect $net

  # Repeat the chain input every 500 um on the way to the first flop
  set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
  lassign [[lindex $flops 0] getLocation] flop_x flop_y
  set stages [expr {int(hypot($flop_x - $x, $flop_y - $y) / [ord::microns_to_dbu 500.0])}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set repeater [odb::dbInst_create $block $repeater_master "scan_repeater_${index}_$stage"]
    lassign [outside_blocks [expr {$x + ($flop_x - $x) * $stage / ($stages + 1)}] \
      [expr {$y + ($flop_y - $y) * $stage / ($stages + 1)}] [$repeater_master getWidth]] repeater_x repeater_y
    $repeater setLocation $repeater_x $repeater_y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_${index}_$stage"]
    [$repeater findITerm X] connect $net
  }

  # Thread the flops
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # Turn the output gate into a scan mux, looking through the placer's buffers
  set pad_net [pin_net $output_pad c2p]
  set gate [[$pad_net getFirstOutput] getInst]
  while {[string match sg13g2_buf_* [[$gate getMaster] getName]]} {
    set pad_net [[$gate findITerm A] getNet]
    set gate [[$pad_net getFirstOutput] getInst]
  }
  # The placer's timing repair may have sized the gate up, which keeps its pins
  if {![regexp {^sg13g2_nor2b_[0-9]+$} [[$gate getMaster] getName]]} {
    utl::error FLW 42 "$output_pad is driven by [[$gate getMaster] getName], not the expected nor2b"
  }
  set data [[$gate findITerm B_N] getNet]
  set select [[$gate findITerm A] getNet]
  lassign [$gate getLocation] gate_x gate_y
  odb::dbInst_destroy $gate
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] "scan_output_$index"]
  $mux setLocation $gate_x $gate_y
  $mux setPlacementStatus PLACED
  [$mux findITerm A0] connect $data
  [$mux findITerm A1] connect $net
  [$mux findITerm S] connect $select
  [$mux findITerm X] connect $pad_net
  puts "chip: scan chain $index has [llength $flops] flops from $input_slice to $output_pad,\
    [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

foreach index {0 1 2 3} chain $chains input $chain_inputs output $chain_outputs {
  stitch $index $chain $input $output
}

# Fail on a scan flop left out or taken twice
set chained [concat {*}$chains]
if {[llength $chained] != [llength $scan_flops] || [llength [lsort -unique $chained]] != [llength $chained]} {
  utl::error FLW 43 "[llength $chained] flops chained of [llength $scan_flops]"
}

# Connect the supply pins of the new cells
global_connect

# List the chains for the floorplan check and the shift simulation
set report [open $build_dir/reports/scan_chains.txt w]
foreach index {0 1 2 3} chain $chains {
  foreach inst $chain {
    puts $report "$index [$inst getName]"
  }
}
close $report

save_chip 3_2_scan
