# Detoured nets on critical paths, routed again on their shortest routes
# Sourced by the stages after the eco stage, after routing.tcl. The
# incremental global router sends nets that a repair changes in the column on
# long detours around the full pair strips, and a net that a repair changes is
# timed with no wire until it is extracted (EST-0027), so no path through it
# can be seen to fail in the round that made it.

# Pins over a limit, max_slew or max_capacitance, at any corner loaded
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# A pin by its flat name, whose instance's brackets are part of its name
proc flat_pin {name} {
  set split [string last / $name]
  set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]
  return [get_pins -quiet $instance[string range $name $split end]]
}

# Length of a net's bounding box over its pins, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend xs [[$bpin getBBox] xMin]
      lappend ys [[$bpin getBBox] yMin]
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Length of a net's global route guides, in microns
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return [ord::dbu_to_microns $length]
}

# The outlines of the memories, delay lines and tracker, as database boxes
proc memory_boxes {} {
  global delay_line_master tracker_master
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [list $delay_line_master $tracker_master]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# Whether a net has pins on two opposite sides of one of the boxes, facing
# each other across it
proc crosses_memory {net boxes} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  set margin [ord::microns_to_dbu 2.0]
  foreach box $boxes {
    set south 0
    set north 0
    set west 0
    set east 0
    foreach {x y} $points {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        if {$y <= [$box yMin] + $margin} {set south 1}
        if {$y >= [$box yMax] - $margin} {set north 1}
      }
      if {$y >= [$box yMin] && $y <= [$box yMax]} {
        if {$x <= [$box xMin] + $margin} {set west 1}
        if {$x >= [$box xMax] - $margin} {set east 1}
      }
    }
    if {($south && $north) || ($west && $east)} {
      return 1
    }
  }
  return 0
}

# Nets on paths under the setup margin, or holding a pin over the slew or capacitance limit
proc critical_nets {} {
  global setup_margin
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set nets [sta::sta_to_db_net $net] 1
      }
    }
  }
  foreach name [concat [limit_violators max_slew] [limit_violators max_capacitance]] {
    set pin [flat_pin $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [sta::sta_to_db_net $net] 1
      }
    }
  }
  return $nets
}

# Names of the nets whose pins changed since start_routed_repair
# Such a net is timed with no wire until it is extracted.
proc changed_net_names {} {
  global routed_places
  set names [dict create]
  dict for {name pins} [net_places] {
    if {![dict exists $routed_places $name] || [dict get $routed_places $name] ne $pins} {
      dict set names $name 1
    }
  }
  return $names
}

# Route again, on their shortest global routes, the critical nets whose routes detour
# The incremental global routes of the eco stage sent nets of the column on
# long detours around the full pair strips: on run chip-route-11's repaired
# database 151 signal nets had guides over three times their pin span and 300
# um, 440 mm in all, against 52 such nets after the first detailed route.
# Their wires held the worst paths: the tracker step's result drove 789 fF of
# wire to eight output banks, and a repeater 162 um from its load drove 3.9 mm
# of wire (0.690 pF, a 1.503 ns edge). Each detoured net on a path under the
# setup margin or with a pin over a limit loses its wires and is routed
# globally alone, with no congestion iterations, so that its guides follow
# its pins and the detailed router finds room for it near them. Routed so,
# all 151 nets kept the detailed router at some 3,000 violations for its
# first iterations; the 13 on failing paths did not (run detour-1).
# The nets that the round changed count as critical too, since they are timed
# with no wire: in run chip-route-12 the first round's buf_8 on delay line 2's
# write enable and the hold delay cell behind it drove 5.2 and 5.6 mm of
# guides for pins 0.7 and 0.6 mm apart (865 and 977 fF, -3.628 ns at A_WEN),
# which no round judged before they were routed.
#
# A net with pins on both sides of a memory, within its width or height,
# keeps the route of the incremental router, which weighs congestion. Routed
# alone with no congestion iterations, such a net's guides run straight over
# the memory, where the upper layers hold its supply pins and the memories'
# Metal5 grid: run chip-route-13's first round sent 70 nets so, and its
# detailed router held 214 to 549 violations for 22 iterations, 256 of the
# 286 at iteration 6 over delay line 7 and the channel south of it, on nets
# from buffers below its output pins to registers north of it. The test
# takes any pin beyond the memory's edge, near or far, so it keeps most of
# the column's detoured nets: 94 of 101 in the same round run again, whose
# router then ended with no violation at iteration 30 (run chip-route-13).
proc reroute_detours {label} {
  set memories [memory_boxes]
  set critical [critical_nets]
  set changed [changed_net_names]
  set nets {}
  set before 0.0
  set detoured 0
  set across 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set guides [guide_length $net]
    if {$guides <= 3 * [net_span $net] + 300} {
      continue
    }
    incr detoured
    if {[crosses_memory $net $memories]} {
      incr across
      continue
    }
    if {[dict exists $critical $net] || [dict exists $changed [$net getName]]} {
      lappend nets $net
      set before [expr {$before + $guides}]
    }
  }
  puts "chip: $label, $detoured detoured nets, $across of them across a memory and kept, [llength $nets] others critical or changed"
  if {![llength $nets]} {
    return
  }
  # The incremental router takes only nets made after its start, so each net
  # is made anew under its own name, as in the routing repair stage. A global
  # route of the listed nets alone, outside the incremental router, left the
  # router's net table holding only them, and the next round's repair stopped
  # with a segmentation fault in GlobalRouter::addDirtyNet (run
  # chip-route-12).
  global_route -start_incremental
  set remade {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend remade [remake_net $net]
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 0
  set after [tcl::mathop::+ 0.0 {*}[lmap net $remade {guide_length $net}]]
  puts [format "chip: %s, %d critical detoured nets routed again, guides %.0f um before and %.0f um after" \
    $label [llength $nets] $before $after]
}

# Keep a stage's new routes off the memories
# A memory's Metal4 is not all obstruction: its VDD! and VSS! pins run upright
# on Metal4 in gaps between the obstruction stripes, over the lower 39 um of
# its outline, and the routers count those gaps as room. Run chip-route-15's
# first repair round put repeaters in the channel below delay line 7's pins,
# with their drivers north of it, and routed the new nets upright over the
# memory on Metal4: at iteration 5 the detailed router held 423 violations,
# all within 150 um of delay line 7, 330 of them shorts to a supply pin on
# its lower band, and 1,173 at iteration 26. The eco stage's routed database
# had no Metal4 wire over any memory.
#
# With Metal4 obstructed over the memories alone, the same round's router
# went to TopMetal1 over them instead and stayed at 544 violations from
# iteration 9 (480 of them TopMetal1 shorts and spacing at iteration 7; run
# chip-route-16). The incremental global router also sends a net over a
# memory where the full global route took it round: on the eco stage's
# database, the 275 nets into delay lines 5 and 7 made anew and routed
# incrementally gave one net (delay line 7's A_ADDR[1]) guides over the
# memory on Metal5 and TopMetal1, and none with the region adjustment below.
#
# So, before the stage's incremental global route starts, the global router
# gets no room on Metal4, Metal5 and TopMetal1 over each memory, 8 um inside
# its outline so that the channels' edge cells keep theirs, and the detailed
# router a Metal4 obstruction over the whole outline. Routes made before
# stay as they are. The adjustments last for the session; the obstructions
# are taken out again before the database is written, since a routing
# blockage in the DEF would be streamed into the GDS. The database that
# route_in_detail keeps before its antenna rounds still holds them.
proc keep_routes_off_memories {} {
  global memory_obstructions
  if {[info exists memory_obstructions]} {
    return
  }
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer Metal4]
  set inset [ord::microns_to_dbu 8.0]
  set memory_obstructions {}
  foreach box [memory_boxes] {
    lappend memory_obstructions [odb::dbObstruction_create $block $layer \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set region [lmap value [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]] {ord::dbu_to_microns $value}]
    foreach routing_layer {Metal4 Metal5 TopMetal1} {
      set_global_routing_region_adjustment $region -layer $routing_layer -adjustment 1.0
    }
  }
  puts "chip: new routes kept off [llength $memory_obstructions] memories for this stage"
}

# Take the stage's Metal4 obstructions out and write its database
proc save_routed_chip {stage} {
  global memory_obstructions
  if {[info exists memory_obstructions]} {
    foreach obstruction $memory_obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    unset memory_obstructions
  }
  save_chip $stage
}

# The signal nets named as sources of a detailed router report's violations
proc violation_nets {report} {
  set block [ord::get_db_block]
  if {![file exists $report]} {
    utl::error FLW 70 "no router report $report"
  }
  set file [open $report]
  set nets {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 71 "no net $name from $report"
        }
        if {![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

# Route nets again from new guides, kept off the memories and below TopMetal1
# The incremental router takes only nets made after its start, so each net is
# made anew under its own name. With their wires destroyed alone, the nets of
# the router's violations kept their old guides, and the detailed router drew
# the same TopMetal1 jog again 0.28 um from another net's wire (TM1.b, run
# chip-route-9). Their new guides stay below TopMetal1; the detailed router
# then sees every layer, since the other nets' guides use TopMetal1 (run
# route-fix-1). The caller routes them in detail.
proc route_nets_again {nets} {
  global filler_cells
  remove_fillers
  keep_routes_off_memories
  set_routing_layers -signal Metal2-Metal5
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach net $nets {
    remake_net $net
  }
  global_route -end_incremental -allow_congestion
  set_chip_routing
  filler_placement $filler_cells
  global_connect
}
