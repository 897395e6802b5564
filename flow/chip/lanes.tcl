# Output lane balancing

# Latest arrival of a pin's transition at the slow corner, from a clock's edge
# With both corners loaded, a generated clock takes the slow corner's latency
# at the fast corner too, so the lanes are measured at the slow corner alone.
proc lane_arrival {pin transition clock edge kind} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) ([v^])} [$path tag] -> name mark]} {
      continue
    }
    set clock_path [regexp {\(clock prop\)} [$path tag]]
    if {$name ne $clock || $mark ne [expr {$edge eq "rise" ? "^" : "v"}] || $clock_path != ($kind eq "clock")} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 70 "no $transition arrival of $clock at [get_full_name $pin]"
  }
  return $latest
}

# Arrivals at a lane's pins: the forwarded clock's fall, and each data pin's rise and fall
proc lane_pin_times {lane} {
  sta::worst_slack -max
  set times [dict create]
  set clock_pin [sta::get_port_pin [get_ports "tx_clk\[$lane\]"]]
  dict set times clock [lane_arrival $clock_pin fall tx_clk$lane fall clock]
  foreach port [get_ports "tx_frame\[$lane\] tx_data$lane\[*\]"] {
    set pin [sta::get_port_pin $port]
    dict set times [get_full_name $port] [lmap transition {rise fall} {
      lane_arrival $pin $transition tx_clk${lane}_lane rise data
    }]
  }
  return $times
}

# Report where a lane's pins stand against its forwarded clock
proc report_lane {lane label} {
  set times [lane_pin_times $lane]
  set clock [dict get $times clock]
  set relative {}
  dict for {port pair} [dict remove $times clock] {
    lappend relative {*}[lmap time $pair {expr {$time - $clock}}]
  }
  set earliest [tcl::mathfunc::min 0.0 {*}$relative]
  set latest [tcl::mathfunc::max 0.0 {*}$relative]
  puts [format "chip: lane %d %s, data from %.3f to %.3f ns after tx_clk, spread %.3f ns at the slow corner" \
    $lane $label [tcl::mathfunc::min {*}$relative] [tcl::mathfunc::max {*}$relative] [expr {$latest - $earliest}]]
}

# Put delay cells ahead of a lane path's pad driver, or take some out
# The cells stand beside the driver, away from the crowd of lane registers,
# so that later legalizing moves them little.
proc lane_delay {path count} {
  global delay_cell
  set block [ord::get_db_block]
  set name [dict get $path name]
  set input [[$block findInst [dict get $path driver]] findITerm A]
  set location [lmap value [[$input getInst] getLocation] {ord::dbu_to_microns $value}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [[$input getInst] getName]/A] -location $location \
      -buffer_name lane_delay_$name -net_name lane_delay_net_$name
    set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
  }
  set cells {}
  set driver [[$input getNet] getFirstOutput]
  while {[llength $cells] < -$count && [string match lane_delay_* [[$driver getInst] getName]]} {
    lappend cells [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {[llength $cells]} {
    remove_buffers {*}$cells
  }
}

# Find each lane pad's source, the cell that drives it through buffers
# The repair buffers on these paths differ from pin to pin. They are removed,
# and every path is driven alike: a repeater beside the source drives the wire
# to the core's edge, and a strong driver there drives the pad.
set lane_paths {}
set lane_buffers {}
foreach pad [$block getInsts] {
  if {![regexp {^pad_(tx_clk_(\d)|tx_frame_(\d)|tx_data(\d)_\d+)$} [$pad getName] -> name clock_lane frame_lane data_lane]} {
    continue
  }
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend lane_buffers [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }

  # Take the buffers between a scan output mux and its lane register too
  if {[string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    set register [[[[$driver getInst] findITerm A0] getNet] getFirstOutput]
    while {[string match sg13g2_buf_* [[[$register getInst] getMaster] getName]]} {
      lappend lane_buffers [[$register getInst] getName]
      set register [[[[$register getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  lappend lane_paths [dict create name $name lane "$clock_lane$frame_lane$data_lane" pad [$pad getName] \
    source [[$driver getInst] getName] clock [expr {$clock_lane ne ""}]]
}
if {[llength $lane_paths] != 28} {
  utl::error FLW 71 "[llength $lane_paths] output lane pads found, not 28"
}
if {[llength $lane_buffers]} {
  remove_buffers {*}[lsort -unique $lane_buffers]
}
puts "chip: [llength [lsort -unique $lane_buffers]] buffers removed from the output lane paths"

# Drive each pad from the core's edge next to it
# Where a slice or memory stands at the pad, the driver goes to the nearer
# side of that block that lies inside the core.
set core [$block getCoreArea]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set driver_width [[[ord::get_db] findMaster sg13g2_buf_16] getWidth]
set edge_gap [ord::microns_to_dbu 2.0]
set balanced_paths {}
foreach path $lane_paths {
  set pad [$block findInst [dict get $path pad]]
  set source [$block findInst [dict get $path source]]
  lassign [[$pad findITerm c2p] getAvgXY] found pad_x pad_y
  set x [expr {max([$core xMin], min([$core xMax] - $driver_width, $pad_x - $driver_width / 2))}]
  set y [expr {$pad_y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMin] : [$core yMax] - 2 * [ord::microns_to_dbu $row_height]}]
  foreach box $blocks {
    if {$x + $driver_width > [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set sides {}
      foreach side [list [expr {[$box xMin] - $driver_width - $edge_gap}] [expr {[$box xMax] + $edge_gap}]] {
        if {$side >= [$core xMin] && $side + $driver_width <= [$core xMax]} {
          lappend sides [list [expr {abs($side - $pad_x)}] $side]
        }
      }
      set x [lindex [lsort -real -index 0 $sides] 0 1]
    }
  }
  set name [dict get $path name]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [dict get $path pad]/c2p] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name lane_driver_$name -net_name lane_pad_$name
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [[$driver getInst] getName]/A] \
    -location [lmap value [$source getLocation] {ord::dbu_to_microns $value}] -buffer_name lane_repeater_$name -net_name lane_wire_$name
  dict set path driver [[$driver getInst] getName]
  lappend balanced_paths $path
}
set lane_paths $balanced_paths
detailed_placement -max_displacement {800 800}
estimate_parasitics -placement
foreach lane {0 1} {
  report_lane $lane "with its pads driven alike"
}

# Delay the early data pins to the latest one
# Each pin counts by the mean of its rise and fall, whose difference comes
# mostly from the pad. The step is set a little over one delay cell's delay at
# the slow corner, so that each round stops short of its target.
set lane_step 0.1
foreach round {1 2} {
  set cells 0
  foreach lane {0 1} {
    set times [dict remove [lane_pin_times $lane] clock]
    set means [dict map {port pair} $times {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    foreach path $lane_paths {
      if {[dict get $path clock] || [dict get $path lane] != $lane} {
        continue
      }
      regexp {^pad_tx_(frame|data\d)_(\d+)$} [dict get $path pad] -> kind bit
      set port [expr {$kind eq "frame" ? "tx_frame\[$lane\]" : "tx_data$lane\[$bit\]"}]
      set count [expr {int(round(($latest - [dict get $means $port]) / $lane_step))}]
      if {$count > 0} {
        lane_delay $path $count
        incr cells $count
      }
    }
  }
  detailed_placement -max_displacement {800 800}
  estimate_parasitics -placement
  puts "chip: round $round, $cells delay cells on the output lane data"
}

# Delay each forwarded clock to the middle of its lane's data
# The forwarded clock leaves the divider through one inverter, while the data
# passes the clock mux, the lane tree and the lane registers. The clock then
# falls as far ahead of the latest data pin as after the earliest. The first
# round goes most of the way, and legalizing moves the chain's cells before
# the later rounds add or take out the rest.
foreach round {1 2 3} {
  set cells 0
  foreach lane {0 1} {
    set times [lane_pin_times $lane]
    set data [concat {*}[dict values [dict remove $times clock]]]
    set middle [expr {([tcl::mathfunc::min {*}$data] + [tcl::mathfunc::max {*}$data]) / 2.0}]
    set share [expr {$round == 1 ? 0.8 : 1.0}]
    set count [expr {int(round($share * ($middle - [dict get $times clock]) / $lane_step))}]
    foreach path $lane_paths {
      if {[dict get $path clock] && [dict get $path lane] == $lane && $count != 0} {
        lane_delay $path $count
        incr cells $count
      }
    }
  }
  detailed_placement -max_displacement {800 800}
  estimate_parasitics -placement
  puts "chip: round $round, $cells delay cells added to the forwarded clocks"
}
foreach lane {0 1} {
  report_lane $lane balanced
}

# Keep repair off the balanced paths
# The source's own net stays free, since a lane register's output also feeds
# the scan chain, whose hold is repaired in the shift stage.
set lane_nets {}
set lane_cells {}
foreach path $lane_paths {
  set net [[[$block findInst [dict get $path pad]] findITerm c2p] getNet]
  set driver [[$net getFirstOutput] getInst]
  while {[$driver getName] ne [dict get $path source]} {
    lappend lane_nets [$net getName]
    lappend lane_cells [$driver getName]
    set net [[$driver findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
  }
}
set_dont_touch [get_nets $lane_nets]
set_dont_touch [get_cells $lane_cells]
puts "chip: [llength $lane_cells] cells and [llength $lane_nets] nets of the output lanes kept from repair"
