# Slice scan chains

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 3_1_global_place
set block [ord::get_db_block]

# Give a pin a net, creating one for an open pin
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Return a port's net, creating one for an open port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_$name"]
    $bterm connect $net
  }
  return $net
}

# Order flops by location in serpentine bands, ending westward-to-eastward in the southmost band
proc serpentine {insts} {
  if {![llength $insts]} {
    return {}
  }
  set xs {}
  set ys {}
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $inst $x $y]
  }
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0))}]
  set band [expr {max(3780.0, sqrt(3.0 * $area / [llength $insts]))}]
  set top [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set index [expr {int(($top - $y) / $band)}]
    lappend keyed [list $index $x $inst]
  }
  set last [tcl::mathfunc::max {*}[lmap item $keyed {lindex $item 0}]]
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    dict lappend bands [lindex $item 0] [lindex $item 2]
  }
  foreach index [lsort -integer [dict keys $bands]] {
    set row [dict get $bands $index]
    if {($last - $index) % 2} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
  }
  return $ordered
}

# Find the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# Split them by clock, and the lane clock's flops by edge
set falling {}
set rising {}
foreach cell [all_registers -cells -edge_triggered -fall_clock rx_clk] {
  dict set falling [[sta::sta_to_db_inst $cell] getName] 1
}
foreach cell [all_registers -cells -edge_triggered -rise_clock rx_clk] {
  dict set rising [[sta::sta_to_db_inst $cell] getName] 1
}
set groups [dict create core {} lane_fall {} lane_rise {}]
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $falling $name]} {
    dict lappend groups lane_fall $inst
  } elseif {[dict exists $rising $name]} {
    dict lappend groups lane_rise $inst
  } else {
    dict lappend groups core $inst
  }
}

# Link each flop whose output feeds only the data pin of one other flop of its group
# A synchronizer's first stage is then followed by its second stage, so no chain
# ends on a first stage and the shift path adds no load to it.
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

# Tell whether a flop's output reaches only flops of its group, through logic alone
proc stays_in_group {flop member} {
  set nets [list [[$flop findITerm Q] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        if {![dict exists $member [$inst getName]]} {
          return 0
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 1
}

# Order a group by location, keeping linked flops together
proc order_group {insts} {
  set heads {}
  foreach unit [linked_units $insts] {
    dict set heads [lindex $unit 0] $unit
  }
  set units [lmap head [serpentine [dict keys $heads]] {dict get $heads $head}]

  # End on the last unit whose flop reaches no endpoint outside the group
  # The scan output is a port of the functional mode too, so a flop whose
  # output crosses to another clock would add a crossing to a port.
  set member {}
  foreach inst $insts {
    dict set member [$inst getName] 1
  }
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    if {[stays_in_group [lindex $units $index end] $member]} {
      set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
      break
    }
  }
  return [concat {*}$units]
}

# Stitch one chain from its scan input to its scan output
proc stitch {index flops} {
  global block
  set scan_enable [port_net scan_en]
  set net [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $net
    set net [pin_net [$inst findITerm Q]]
  }

  # Drive the scan output from the last flop in place of its tie cell
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set drivers {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
  $output connect $net
  puts "slice: scan chain $index has [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Build the core chain
set core_chain [order_group [dict get $groups core]]

# Find the rising-edge lane flops that are linked to others
set linked {}
foreach unit [linked_units [dict get $groups lane_rise]] {
  if {[llength $unit] > 1} {
    foreach inst $unit {
      dict set linked [$inst getName] 1
    }
  }
}

# Build the lane chain behind a rising-edge lockup stage
# The chip's shift inputs change until 20 ns after the rising edge, when a
# falling-edge flop samples, so the first unlinked rising-edge flop takes
# scan_in[1] and the falling-edge flops follow it half a cycle later.
set lane_rise [order_group [dict get $groups lane_rise]]
set lockup ""
foreach inst [lrange $lane_rise 0 end-1] {
  if {![dict exists $linked [$inst getName]]} {
    set lockup $inst
    break
  }
}
if {$lockup eq ""} {
  utl::error FLW 5 "no rising-edge lane flop can take scan_in\[1\]"
}
set lane_rise [lsearch -all -inline -not -exact $lane_rise $lockup]
set lane_chain [concat [list $lockup] [order_group [dict get $groups lane_fall]] $lane_rise]
stitch 0 $core_chain
stitch 1 $lane_chain

# List the chains for the floorplan check and the shift simulation
set report [open $build_dir/reports/scan_chains.txt w]
foreach index {0 1} chain [list $core_chain $lane_chain] {
  foreach inst $chain {
    puts $report "$index [$inst getName]"
  }
}
close $report

save_slice 3_2_scan
