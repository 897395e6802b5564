# Chip clock tree procedures

# Mean of a list of numbers
proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Spine sinks grouped by the net that clocks them, the output lanes' dividers aside
proc clock_leaves {} {
  set leaves {}
  foreach pin [spine_clock_pins] {
    if {[string match u_spine.u_lane*.divided* [get_full_name $pin]]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] $pin
  }
  return $leaves
}

# Clock gate that a sink sits behind, through the buffers of its branch, or nothing
proc sink_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GATE] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Place of a pin in database units
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Put a chain of delay cells ahead of some pins
# A leaf whose driver feeds only its sinks is delayed ahead of that driver, so
# that the strong clock buffer still drives the leaf's wire.
proc delay_chain {pins count label} {
  global delay_cell
  set first [sta::sta_to_db_pin [lindex $pins 0]]
  set net [$first getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [llength [$net getITerms]] == [llength $pins] + 1} {
    set pins [get_pins [[$driver getInst] getName]/A]
    set first [sta::sta_to_db_pin [lindex $pins 0]]
  }
  set location [lmap value [pin_place $first] {ord::dbu_to_microns $value}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $location -buffer_name ${label}_$index
    set pins [get_pins [[[[$first getNet] getFirstOutput] getInst] getName]/A]
  }
}

# Mean place of some pins in database units
proc pins_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_place $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Nets of the core_clk tree, from the pad through buffers, inverters and clock gates
proc core_clock_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm GCLK]
      if {$output eq "NULL" && [$inst findITerm A] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [lsearch -exact $nets [$output getNet]] >= 0} {
        continue
      }
      lappend nets [$output getNet]
      lappend queue [$output getNet]
    }
  }
  return $nets
}

# Drive the far loads of a clock net from a buffer beside them
# The tree builder places some of its buffers in the north band and leaves
# their loads in the column, up to 970 um of wire behind one buffer. Each group
# of such loads gets a buffer at its centre, fed through repeaters.
proc buffer_far_loads {net label} {
  global clock_reach clock_group clock_repeater_step clock_leaf_cell
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [pin_place $driver] driver_x driver_y
  set reach [ord::microns_to_dbu $clock_reach]
  set group_size [ord::microns_to_dbu $clock_group]
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isPad]} {
      continue
    }
    lassign [pin_place $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set key "[expr {$x / $group_size}],[expr {$y / $group_size}]"
    dict lappend groups $key $iterm
  }
  set added 0
  dict for {key iterms} $groups {
    lassign [pins_centre $iterms] x y
    set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set stages [expr {max(1, int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / double([ord::microns_to_dbu $clock_repeater_step]))))}]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set stage_x [ord::dbu_to_microns [expr {$driver_x + ($x - $driver_x) * $stage / $stages}]]
      set stage_y [ord::dbu_to_microns [expr {$driver_y + ($y - $driver_y) * $stage / $stages}]]
      set name ${label}_${added}
      set net_option [expr {[llength $pins] > 1 ? [list -net [$net getName]] : {}}]
      insert_buffer -buffer_cell $clock_leaf_cell {*}$net_option -load_pins $pins -location [list $stage_x $stage_y] \
        -buffer_name $name -net_name ${name}_net
      set first [sta::sta_to_db_pin [lindex $pins 0]]
      set pins [get_pins [[[[$first getNet] getFirstOutput] getInst] getName]/A]
      incr added
    }
  }
  return $added
}

# Mean latest arrival at some pins, given by name
proc arrival_at {names} {
  return [mean [lmap name $names {get_property [get_pins $name] arrival_max_rise}]]
}

# Delay some loads of a net by delay cells ahead of them until a measured mean reaches a target
proc delay_loads {loads measure target label} {
  global delay_cell
  set first [lindex $loads 0]
  set location [lmap value [pin_place $first] {ord::dbu_to_microns $value}]
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set count 0
  while {1} {
    set mean [{*}$measure]
    if {$mean >= $target - 0.05 || $count >= 60} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -net [[$first getNet] getName] -load_pins $pins -location $location \
      -buffer_name ${label}_delay_$count -net_name ${label}_delay_net_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "chip: %d delay cells ahead of the %s, mean arrival %.3f ns for %.3f ns" $count $label $mean $target]
}


# Delay cells that stand ahead of a leaf, from the sinks up
# A chain stands either just ahead of the sinks or ahead of the leaf's own
# clock buffer.
proc leaf_delay_cells {net} {
  set cells {}
  set inst [[$net getFirstOutput] getInst]
  if {![is_delay_cell $inst]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return {}
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  while {[is_delay_cell $inst]} {
    lappend cells [$inst getName]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return $cells
}

# Delay cells ahead of the clock gate that a sink sits behind, from the gate up
proc gate_delay_cells {pin} {
  set gate [sink_gate $pin]
  if {$gate eq ""} {
    return {}
  }
  set cells {}
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_delay_cell [$driver getInst]]} {
    lappend cells [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $cells
}

# Take delay cells off the clock tree
# remove_buffers merges a cell's two nets with their wires, and on the routed
# database, with the incremental global router started, the first such merge
# stopped the eco stage on GRT-0703 (run chip-route-10). Each cell's loads move
# to its input net instead, and the cell and its output net are deleted. The
# input net's pins have changed, so the repair window's end destroys its
# wire and routes it again.
proc remove_delay_cells {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 80 "no delay cell $name"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
      if {[[$iterm getInst] getName] ne $name} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    if {[llength [$out_net getBTerms]]} {
      utl::error FLW 81 "delay cell $name drives a port"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
}

# Tell a delay cell of the flow's chains
# A chain's last cell may have been made stronger to drive its leaf's sinks.
proc is_delay_cell {inst} {
  global delay_cell leaf_drive_cells
  return [expr {[lsearch -exact [list $delay_cell {*}$leaf_drive_cells] [[$inst getMaster] getName]] >= 0
    && [string match *_delay_* [$inst getName]]}]
}

# Make stronger the buffers that drive a leaf's sinks with a slow clock edge
# A chain that stands just ahead of a leaf's sinks drives their wire from its
# last cell, a buf_2. At the lane-1 transport registers such a cell drove
# 0.093 pF over 300 um, giving 0.306 ns at their clock pins at slow and
# 183 ps at typical, against the clock slew limit of 150 ps at typical
# (15 pins over, run chip-route-9). Typical slews there were 0.6 of the slow
# ones, so a leaf whose clock pins see more than leaf_slew_slow at slow has
# its buffer driver made a size stronger, up to buf_8. A clock gate driving
# its sinks is left and listed.
set leaf_drive_cells {sg13g2_buf_4 sg13g2_buf_8}
set leaf_slew_slow 0.200
proc strengthen_leaf_drivers {label} {
  global leaf_slew_slow
  set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  set resized 0
  set worst_before [tcl::mathfunc::max {*}[lmap pin [spine_clock_pins] {get_property $pin slew_max}]]
  # A size at a time, as long as a size helps
  for {set pass 0} {$pass < 3} {incr pass} {
    set left {}
    set changed 0
    dict for {net pins} [clock_leaves] {
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      if {$worst <= $leaf_slew_slow} {
        continue
      }
      set inst [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $stronger $master]} {
        replace_cell [$inst getName] [dict get $stronger $master]
        incr changed
      } else {
        lappend left [format "%s (%s, %.3f ns)" [$inst getName] $master $worst]
      }
    }
    incr resized $changed
    if {!$changed} {
      break
    }
  }
  set worst_after [tcl::mathfunc::max {*}[lmap pin [spine_clock_pins] {get_property $pin slew_max}]]
  puts [format "chip: %s, %d sizes added to leaf drivers for clock pin slews over %.3f ns; worst clock pin slew %.3f ns before, %.3f ns after" \
    $label $resized $leaf_slew_slow $worst_before $worst_after]
  foreach entry $left {
    puts "chip: $label, leaf driver left as it is: $entry"
  }
}

# Bring every leaf into the band below the latest undelayed leaf
# The chains that it adds are named as delay cells, so that a later balancing
# can take them off again; before, the first repair stage's 8,106 cells (run
# chip-route-9) were named outside that pattern and counted as free leaves.
# Delay cells come off the leaves that their chains have made late, and more
# go ahead of the leaves that are early. Arrivals are the latest of the
# corners loaded, on the parasitics given.
proc rebalance_leaves {parasitics label} {
  global leaf_band delay_step
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set leaves [clock_leaves]
  set means [dict map {net pins} $leaves {mean [pin_arrivals $pins]}]
  set chains [dict map {net pins} $leaves {leaf_delay_cells [[sta::sta_to_db_pin [lindex $pins 0]] getNet]}]
  set gate_chains [dict map {net pins} $leaves {gate_delay_cells [lindex $pins 0]}]
  set free {}
  dict for {net chain} $chains {
    if {![llength $chain] && ![llength [dict get $gate_chains $net]]} {
      lappend free [dict get $means $net]
    }
  }
  if {![llength $free]} {
    set free [dict values $means]
  }
  set ceiling [tcl::mathfunc::max {*}$free]
  set bottom [expr {$ceiling - $leaf_band}]

  # Shorten the chains ahead of clock gates whose leaves came late
  # A gate's chain, built to balance its branch on estimated wires, is shared
  # by all of the gate's leaves, so it loses what its latest leaf is over the
  # ceiling. Once routed, the tracker's output gates' leaves were 0.5 ns over
  # every other leaf behind chains of five to seven cells (run chip-route-9),
  # and padding every other leaf up to them took insertion to 6.593 ns.
  set gate_cuts {}
  dict for {net leaf_mean} $means {
    set gate_chain [dict get $gate_chains $net]
    if {$leaf_mean > $ceiling && [llength $gate_chain] && ![llength [dict get $chains $net]]} {
      set count [expr {min([llength $gate_chain], int(ceil(($leaf_mean - $ceiling) / $delay_step)))}]
      set key [lindex $gate_chain 0]
      if {![dict exists $gate_cuts $key] || [dict get $gate_cuts $key] < $count} {
        dict set gate_cuts $key $count
      }
    }
  }
  set removed {}
  dict for {net gate_chain} $gate_chains {
    set key [lindex $gate_chain 0]
    if {[llength $gate_chain] && [dict exists $gate_cuts $key]} {
      set count [dict get $gate_cuts $key]
      dict set means $net [expr {[dict get $means $net] - $count * $delay_step}]
      lappend removed {*}[lrange $gate_chain 0 [expr {$count - 1}]]
    }
  }
  set removed [lsort -unique $removed]
  set gate_removed [llength $removed]

  set added 0
  dict for {net leaf_mean} $means {
    set chain [dict get $chains $net]
    if {$leaf_mean > $ceiling && [llength $chain]} {
      set count [expr {min([llength $chain], int(ceil(($leaf_mean - $ceiling) / $delay_step)))}]
      lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
    } elseif {$leaf_mean < $bottom - 0.02} {
      set count [expr {max(1, int(round(($bottom + 0.05 - $leaf_mean) / $delay_step)))}]
      delay_chain [dict get $leaves $net] $count ${label}_delay_$added
      incr added $count
    }
  }
  if {[llength $removed]} {
    remove_delay_cells $removed
  }
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set means [dict map {net pins} [clock_leaves] {mean [pin_arrivals $pins]}]
  puts [format "chip: %s, %d delay cells removed (%d ahead of %d clock gates) and %d added for the band %.3f to %.3f ns, leaves now %.3f to %.3f ns" \
    $label [llength $removed] $gate_removed [dict size $gate_cuts] $added $bottom $ceiling \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# Internal clock insertion of the slice at a corner, from its timing view
# The view gives the least and the greatest insertion to the slice's registers
# as min_ and max_clock_tree_path arcs on core_clk, as tables over the clock
# pin's transition. Their mean is returned at the mean transition that the
# chip's tree gives the slices' clock pins.
proc slice_internal_latency {{corner slow}} {
  global slice_master
  set lib [expr {$corner eq "fast" ? $::env(SLICE_LIB_FAST) : $::env(SLICE_LIB_SLOW)}]
  set transitions [lmap name [instances_of $slice_master] {get_property [get_pins $name/core_clk] slew_max_rise}]
  set transition [expr {[tcl::mathop::+ {*}$transitions] / [llength $transitions]}]
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at \
        {cell_rise\(\w+\) \{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)} $text -> index table]} {
      utl::error FLW 60 "no $type on core_clk in $lib"
    }
    lappend values [table_value $index $table $transition]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Interpolate a one-dimensional Liberty table, holding its ends
proc table_value {index table x} {
  set table [split [string map {" " ""} $table] ,]
  if {$index eq ""} {
    return [lindex $table 0]
  }
  set index [split [string map {" " ""} $index] ,]
  if {$x <= [lindex $index 0]} {
    return [lindex $table 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$x <= $x1} {
      set y0 [lindex $table [expr {$i - 1}]]
      set y1 [lindex $table $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $table end]
}

# Report the insertion and skew of core_clk over both levels and of the other trees
# Arrivals are the latest of the corners loaded. The slices count with their
# internal insertion at the slow corner, as the timing view gives it. The
# output lanes' dividers are clocked early on purpose, so that their lanes'
# registers fall in with the rest, and are reported apart.
proc report_clock_trees {} {
  global slice_master
  set sinks {}
  set dividers {}
  foreach pin [spine_clock_pins] {
    if {[string match u_spine.u_lane*.divided* [get_full_name $pin]]} {
      lappend dividers $pin
    } else {
      lappend sinks $pin
    }
  }
  set spine [pin_arrivals $sinks]
  set internal [slice_internal_latency slow]
  set slices [lmap name [instances_of $slice_master] {
    expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $internal}
  }]
  set all [concat $spine $slices]
  puts [format "chip: core_clk spine %.3f to %.3f ns, slices %.3f to %.3f ns (%.3f inside), insertion %.3f ns, skew %.3f ns" \
    [tcl::mathfunc::min {*}$spine] [tcl::mathfunc::max {*}$spine] \
    [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices] $internal \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts [format "chip: core_clk output lane dividers at %s ns" [join [lmap arrival [pin_arrivals $dividers] {format %.3f $arrival}] {, }]]
  foreach clock {spi_sck tx_clk0_lane tx_clk1_lane} {
    set arrivals [pin_arrivals [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]]]
    puts [format "chip: %s %.3f to %.3f ns, skew %.3f ns" $clock [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}

# Join some clock pins to the pad's net by a branch of repeaters
# The branch runs straight from the pad's driver to the pins' centre, with a
# repeater every step, and its last repeater drives the pins. Gives the
# branch's first and last repeaters.
proc clock_branch {name pins step} {
  global pad_net slice_root_cell
  set block [ord::get_db_block]
  lassign [pins_centre $pins] x y
  lassign [[[$pad_net getFirstOutput] getInst] getLocation] start_x start_y
  set stages [expr {max(1, int(ceil(hypot($x - $start_x, $y - $start_y) / [ord::microns_to_dbu $step])))}]
  set net $pad_net
  set first ""
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slice_root_cell] ${name}_$stage]
    $buffer setLocation [expr {$start_x + ($x - $start_x) * $stage / $stages}] [expr {$start_y + ($y - $start_y) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$first eq ""} {
      set first $buffer
    }
    set net [odb::dbNet_create $block ${name}_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  puts "chip: clock branch $name, $stages buffers to [llength $pins] pins"
  return [list $first $buffer]
}

# Split points into groups by place: k-means on Manhattan distance, seeded by
# the point nearest the mean and then each point farthest from the seeds.
# Gives each point's group index.
proc kmeans_groups {points k iterations} {
  set n [llength $points]
  set sx 0.0
  set sy 0.0
  foreach p $points {
    set sx [expr {$sx + [lindex $p 0]}]
    set sy [expr {$sy + [lindex $p 1]}]
  }
  set mx [expr {$sx / $n}]
  set my [expr {$sy / $n}]
  set best 0
  set best_distance 1e30
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $points $i] x y
    set d [expr {abs($x - $mx) + abs($y - $my)}]
    if {$d < $best_distance} {
      set best_distance $d
      set best $i
    }
  }
  set centers [list [lindex $points $best]]
  while {[llength $centers] < $k} {
    set far 0
    set far_distance -1
    for {set i 0} {$i < $n} {incr i} {
      lassign [lindex $points $i] x y
      set nearest 1e30
      foreach c $centers {
        set nearest [expr {min($nearest, abs($x - [lindex $c 0]) + abs($y - [lindex $c 1]))}]
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far $i
      }
    }
    lappend centers [lindex $points $far]
  }
  for {set iteration 0} {$iteration < $iterations} {incr iteration} {
    set assign {}
    foreach p $points {
      lassign $p x y
      set nearest 0
      set nearest_distance 1e30
      for {set c 0} {$c < $k} {incr c} {
        set d [expr {abs($x - [lindex $centers $c 0]) + abs($y - [lindex $centers $c 1])}]
        if {$d < $nearest_distance} {
          set nearest_distance $d
          set nearest $c
        }
      }
      lappend assign $nearest
    }
    set moved {}
    for {set c 0} {$c < $k} {incr c} {
      set cx 0.0
      set cy 0.0
      set count 0
      foreach p $points a $assign {
        if {$a == $c} {
          set cx [expr {$cx + [lindex $p 0]}]
          set cy [expr {$cy + [lindex $p 1]}]
          incr count
        }
      }
      lappend moved [expr {$count ? [list [expr {$cx / $count}] [expr {$cy / $count}]] : [lindex $centers $c]}]
    }
    set centers $moved
  }
  return $assign
}

# Give each clock gate a clone beside each far group of its registers
# A gate's registers can lie far apart: the tracker's output gates clock the
# read_base registers beside their delay lines in the column and the steering
# registers in the north band, up to 1 mm apart, so that the tree under one
# gate holds far-load chains and sets the tree's latest leaves (run clock-4).
# The gate's sinks are split by k-means into the fewest groups (at most
# max_groups) whose pins lie within the radius of their centre. The group
# nearest the gate stays on it, and the gate moves to that group's centre if
# it lies farther than the reach: a delay line's address gate stood 874 um
# from all eight of its registers (run clock-5). Every other group whose
# centre lies farther than the reach gets a clone of the gate at that centre,
# on the same clock, enable and test-enable nets. A clone leaves the logic as
# it was: its registers see the same clock and the same enable. Gives the
# count of clones.
proc clone_far_gates {reach radius max_groups} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set radius [ord::microns_to_dbu $radius]
  set clones 0
  set moves 0
  set gates [lmap inst [$block getInsts] {expr {[$inst findITerm GATE] ne "NULL" && [$inst findITerm GCLK] ne "NULL" ? $inst : [continue]}}]
  foreach gate $gates {
    set out_net [[$gate findITerm GCLK] getNet]
    if {$out_net eq "NULL"} {
      continue
    }
    set sinks [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] < 2} {
      continue
    }
    set points [lmap iterm $sinks {pin_place $iterm}]
    for {set k 1} {$k <= min($max_groups, [llength $sinks])} {incr k} {
      set assign [kmeans_groups $points $k 20]
      set groups [dict create]
      set centres [dict create]
      foreach iterm $sinks point $points group $assign {
        dict lappend groups $group [list $iterm {*}$point]
      }
      set widest 0
      dict for {group members} $groups {
        lassign [pins_centre [lmap member $members {lindex $member 0}]] cx cy
        dict set centres $group [list $cx $cy]
        foreach member $members {
          lassign $member iterm x y
          set widest [expr {max($widest, abs($x - $cx) + abs($y - $cy))}]
        }
      }
      if {$widest <= $radius} {
        break
      }
    }
    lassign [pin_place [$gate findITerm GCLK]] gate_x gate_y
    set home ""
    set home_distance 1e30
    dict for {group members} $groups {
      lassign [dict get $centres $group] cx cy
      set distance [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}]
      if {$distance < $home_distance} {
        set home $group
        set home_distance $distance
      }
    }
    if {$home_distance > $reach} {
      lassign [dict get $centres $home] cx cy
      lassign [pin_place [$gate findITerm GCLK]] pin_x pin_y
      lassign [$gate getLocation] x y
      $gate setLocation [expr {int($x + $cx - $pin_x)}] [expr {int($y + $cy - $pin_y)}]
      puts [format "chip: %s moved %.0f um to the centre of %d of its %d registers" [$gate getName] \
        [ord::dbu_to_microns [expr {int($home_distance)}]] [llength [dict get $groups $home]] [llength $sinks]]
      incr moves
    }
    dict for {group members} $groups {
      lassign [dict get $centres $group] cx cy
      if {$group eq $home || abs($cx - $gate_x) + abs($cy - $gate_y) <= $reach} {
        continue
      }
      set name clock_gate_clone_$clones
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach mterm [[$gate getMaster] getMTerms] {
        set pin [$mterm getName]
        if {$pin eq "GCLK"} {
          continue
        }
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block ${name}_clk]
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setOrient [$gate getOrient]
      $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
      $clone setPlacementStatus PLACED
      puts [format "chip: %s clones %s for %d of its %d registers, %.0f um from it" $name [$gate getName] \
        [llength $members] [llength $sinks] [ord::dbu_to_microns [expr {int(abs($cx - $gate_x) + abs($cy - $gate_y))}]]]
      incr clones
    }
  }
  puts "chip: $moves clock gates moved to their registers"
  return $clones
}
