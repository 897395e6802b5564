# Slice floorplan and scan check

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set failures 0

# Record one result
proc judge {ok what} {
  global failures
  if {$ok} {
    puts "check: pass  $what"
  } else {
    puts "check: FAIL  $what"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Measure cells and macros over the core
proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / (double([$core dx]) * [$core dy])}]
}

# Read the starting floorplan into a database of its own
puts "check: reading $build_dir/2_1_floorplan.odb"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/2_1_floorplan.odb
set start [utilization [[$floorplan getChip] getBlock]]
judge [expr {abs($start - $target_utilization) <= 0.01}] \
  [format "starting utilization %.1f%% within 1 point of %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
odb::dbDatabase_destroy $floorplan

# Read the placed slice with views and constraints
puts "check: reading $build_dir/$stage.odb"
open_slice $stage
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline and utilization
judge [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01}] \
  [format "outline %.2f x %.2f um as set" [um [$die dx]] [um [$die dy]]]
set placed [utilization $block]
judge [expr {$placed <= 0.65}] [format "placed utilization %.1f%% at most 65%%" [expr {100 * $placed}]]

# Macro orientation, position and keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 1}] "one macro, the alignment buffer"
foreach sram $macros {
  set name [$sram getName]
  set box [$sram getBBox]
  judge [expr {[$sram getOrient] eq $sram_orientation}] "$name is $sram_orientation, pins facing north ([$sram getOrient])"
  judge [expr {[$box yMin] == [$core yMin] && [$box xMin] == [$core xMin]}] "$name in the south-west corner of the core"
  set halo [ord::microns_to_dbu $sram_halo]
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst eq $sram || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
        [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "no cell within the $sram_halo um keep-out of $name ($intruders found)"
}

# Pin sides
set west_ports {rx_clk rx_frame rx_data* scan_in*}
set east_ports {core_clk rst_n test_mode scan_en scan_through frame_* bcast_* ctrl_* psum_* stat_* scan_out*}
set wrong {}
set low {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set side other
  if {[$pin xMin] == [$die xMin]} {
    set side west
  } elseif {[$pin xMax] == [$die xMax]} {
    set side east
  }
  set expected ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set expected west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set expected east
    }
  }
  if {$expected eq ""} {
    continue
  }
  if {$side ne $expected} {
    lappend wrong "$name ($side)"
  }
  if {$expected eq "east" && ![string match scan_out* $name] && [$pin yMin] < [$die dy] / 2} {
    lappend low $name
  }
}
judge [expr {![llength $wrong]}] "lane pins on the west edge, spine pins on the east edge [join $wrong {, }]"
set missing {}
foreach pattern [concat $west_ports $east_ports] {
  if {![llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]]} {
    lappend missing $pattern
  }
}
judge [expr {![llength $missing]}] "every listed pin exists [join $missing {, }]"
judge [expr {![llength $low]}] "spine pins in the north half, near the die centre [join $low {, }]"

# Routing layers
set top_signal [[ord::get_db_tech] findLayer [lindex $signal_layers end]]
judge [expr {[$top_signal getRoutingLevel] <= 5 && [$block getMaxRoutingLayer] <= 5}] \
  "signal routing ends at Metal5 (flow [lindex $signal_layers end], block level [$block getMaxRoutingLayer])"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5 && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge [expr {![llength $high_pins]}] "signal pins on Metal1 to Metal5 [join $high_pins {, }]"

# Follow a net through buffers and delay cells to its loads, leaving out diodes
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[net_loads [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return a net's driver, through buffers
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        return [net_driver [[$inst findITerm A] getNet]]
      }
      return $iterm
    }
  }
  return ""
}

# Scan chains: trace each from its input to its output
set lane_fall {}
set lane_rise {}
foreach cell [all_registers -cells -edge_triggered -fall_clock rx_clk] {
  dict set lane_fall [[sta::sta_to_db_inst $cell] getName] 1
}
foreach cell [all_registers -cells -edge_triggered -rise_clock rx_clk] {
  dict set lane_rise [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
foreach index {0 1} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set broken ""
  while {1} {
    set next {}
    foreach load [net_loads $net] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set broken "[llength $next] scan data pins on one net"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $scan_flops [$inst getName]] && [dict get $scan_flops [$inst getName]]} {
      set broken "a loop at [$inst getName]"
      break
    }
    dict set scan_flops [$inst getName] 1
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set ends_at_output [expr {[llength $chain] && $output_net ne "NULL" &&
    [net_driver $output_net] eq [[lindex $chain end] findITerm Q]}]
  judge [expr {$broken eq "" && $ends_at_output}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through [llength $chain] flops $broken"

  # Hold each chain to its clock, and the lane chain to one rising-edge flop before its falling-edge flops
  set foreign 0
  set order_errors 0
  set seen_rise 0
  foreach inst [lrange $chain 1 end] {
    set name [$inst getName]
    if {[dict exists $lane_rise $name]} {
      set seen_rise 1
    } elseif {$seen_rise && [dict exists $lane_fall $name]} {
      incr order_errors
    }
  }
  foreach inst $chain {
    set name [$inst getName]
    set lane [expr {[dict exists $lane_fall $name] || [dict exists $lane_rise $name]}]
    if {$lane != $index} {
      incr foreign
    }
  }
  judge [expr {$foreign == 0}] "chain $index holds only [expr {$index ? {rx_clk} : {core_clk}}] flops ($foreign others)"
  if {$index == 1} {
    set first [expr {[llength $chain] ? [[lindex $chain 0] getName] : ""}]
    judge [expr {[dict exists $lane_rise $first] && $order_errors == 0}] "chain 1 has one rising-edge flop ($first) and then its falling-edge flops first"
  }

  # A chain must not end on a flop whose output feeds only another flop's data pin
  if {[llength $chain]} {
    set last [lindex $chain end]
    set loads [net_loads [[$last findITerm Q] getNet]]
    set data_loads [lsearch -all -inline -exact [lmap load $loads {[$load getMTerm] getName}] D]
    judge [expr {!([llength $loads] == 1 && [llength $data_loads] == 1)}] "chain $index does not end on a synchronizer's first stage ([$last getName])"
  }
}
set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
judge [expr {$unchained == 0}] "every scan flop is in a chain ($unchained left out)"

# Scan enable reaches every scan flop
set enabled 0
foreach load [net_loads [[$block findBTerm scan_en] getNet]] {
  if {[[$load getMTerm] getName] eq "SCE" && [$load getInst] ne "NULL" && [[$load getInst] findITerm SCD] ne "NULL"} {
    incr enabled
  }
}
judge [expr {$enabled == [dict size $scan_flops]}] "scan_en reaches all [dict size $scan_flops] scan flops ($enabled)"

# Spine scan feed-through: one gate beside the rx_data[2] pin
# The lane pin may reach the gate through the lane's input cell.
proc input_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set through_bterm [$block findBTerm scan_through]
set through_gate ""
if {$through_bterm ne "NULL" && [$through_bterm getNet] ne "NULL"} {
  set through_driver [net_driver [$through_bterm getNet]]
  if {$through_driver ne ""} {
    set through_gate [$through_driver getInst]
  }
}
set gate_inputs {}
if {$through_gate ne ""} {
  foreach iterm [$through_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend gate_inputs [input_port [$iterm getNet]]
    }
  }
}
set gated [expr {"rx_data\[2\]" in $gate_inputs && "test_mode" in $gate_inputs}]
judge $gated "scan_through comes from one gate of rx_data\[2\] and test_mode ([expr {$through_gate eq "" ? "none" : [$through_gate getName]}]: [join $gate_inputs {, }])"
if {$gated} {
  set lane_pin [[lindex [[$block findBTerm {rx_data[2]}] getBPins] 0] getBBox]
  lassign [$through_gate getLocation] gate_x gate_y
  set distance [um [expr {abs($gate_x - [$lane_pin xMin]) + abs($gate_y - [$lane_pin yMin])}]]
  judge [expr {$distance <= 60.0}] [format "the scan_through gate lies %.1f um from the rx_data\[2\] pin, at most 60 um" $distance]
}

# Lane data: each input cell drives its two capture flops alone
# A buffer on one bit's branch delays that bit behind the others and widens
# the capture skew at the chip's pins. Only the scan_through gate may share
# the rx_data[2] net.
proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}]
}
set crowded {}
set lane_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {rx_data\[*} $name] && $name ne "rx_frame"} {
    continue
  }
  incr lane_count
  set pin_loads [lmap iterm [[$bterm getNet] getITerms] {expr {[is_load $iterm] ? $iterm : [continue]}}]
  if {[llength $pin_loads] != 1} {
    lappend crowded "$name ([llength $pin_loads] loads at the pin)"
    continue
  }
  set input [[lindex $pin_loads 0] getInst]
  set output [$input findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend crowded "$name ([[$input getMaster] getName] has no X output)"
    continue
  }
  set captures 0
  set others {}
  foreach iterm [[$output getNet] getITerms] {
    if {![is_load $iterm]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq_* [[$load getMaster] getName]]} {
      incr captures
    } elseif {!($name eq "rx_data\[2\]" && $load eq $through_gate)} {
      lappend others "[$load getName] [[$load getMaster] getName]"
    }
  }
  if {$captures != 2 || [llength $others]} {
    lappend crowded "$name ($captures capture flops, others: [join $others {, }])"
  }
}
judge [expr {$lane_count == 9 && ![llength $crowded]}] \
  "each of the $lane_count lane input cells drives only its two capture flops [join $crowded {; }]"

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: slice floorplan and scan pass"
