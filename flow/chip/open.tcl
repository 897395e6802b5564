# Chip database loading

source $::env(PROJECT_ROOT)/flow/chip/settings.tcl
set build_dir $::env(CHIP_BUILD)

# Read the Liberty views of the corners that a stage times
proc read_chip_libs {corners} {
  global corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the constraints of a mode and fail on any warning, such as a name that matches nothing
proc read_chip_constraints {{sdc ""}} {
  global func_sdc
  if {$sdc eq ""} {
    set sdc $func_sdc
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    utl::error FLW 1 "$sdc: $line"
  }
  source $::env(PROJECT_ROOT)/flow/chip/wire_rc.tcl
}

# Open a stage's database, with the views of the corners named
proc open_chip {stage {corners slow}} {
  global build_dir chip_corners
  set chip_corners $corners
  read_chip_libs $corners
  read_db $build_dir/$stage.odb
}

# Write a stage's database
proc save_chip {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "chip: wrote $build_dir/$stage.odb"
}

# Lower-left corner of the core in microns
proc core_origin {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]]
}

# Size of a master in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 3 "no master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Database names of the instances of a master, in dictionary order
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Supply of a supply pad, or nothing for a signal pad
proc pad_supply {name} {
  if {[regexp {^pad_(vdd|vss|iovdd|iovss)_} $name -> supply]} {
    return $supply
  }
  return ""
}

# Gap after each pad of an edge but the last, a filler beside every supply pad
proc pad_gaps {names} {
  global supply_gap
  set gaps {}
  foreach name [lrange $names 0 end-1] next [lrange $names 1 end] {
    set beside_supply [expr {[pad_supply $name] ne "" || [pad_supply $next] ne ""}]
    lappend gaps [expr {$beside_supply ? $supply_gap : 0.0}]
  }
  return $gaps
}

# Length of an edge's pads and the fillers between them
proc pad_row_length {names} {
  global pad_width
  return [expr {[llength $names] * $pad_width + [tcl::mathop::+ 0.0 {*}[pad_gaps $names]]}]
}

# Remove the chains of buffers that repair strings along side paths
# Repair can string dozens of rebuffer cells one after another on a path that
# then fails, so the cells of every such chain go again after each round.
proc remove_rebuffer_chains {{parasitics placement}} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
        lappend chained [$inst getName] [[$driver getInst] getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "chip: [llength $chained] chained rebuffer cells removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
}

# Leave the lane nets from the pads to the slices unbuffered
# Each pad drives its slice pins directly, so that the nine bits and the clock
# of a lane see the same kind of path for the capture skew. A repair of any
# stage would otherwise buffer those longer than the wire length limit.
proc keep_lane_nets {} {
  global slice_master

  # Take out any buffer that an earlier step put between a lane pad and its slice
  set lane_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn" || ![string match pad_rx_* [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm p2c] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
          lappend lane_buffers [$load getName]
          lappend nets [[$load findITerm X] getNet]
        }
      }
    }
  }
  if {[llength $lane_buffers]} {
    remove_buffers {*}$lane_buffers
  }
  puts "chip: [llength $lane_buffers] buffers taken off the lane nets"

  set lane_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match rx_* [$net getName]]} {
      continue
    }
    set masters [lsort -unique [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
    set others [lmap iterm [$net getITerms] {
      expr {[[[$iterm getInst] getMaster] getName] in [list $slice_master sg13g2_IOPadIn] ? [continue] : [$iterm getInst]}
    }]
    if {$slice_master in $masters && "sg13g2_IOPadIn" in $masters && ![llength $others]} {
      lappend lane_nets $net
    }
  }

  # Mark them in the database
  # Their names hold escaped brackets, which get_nets does not match.
  foreach net $lane_nets {
    $net setDoNotTouch 1
  }
  puts "chip: [llength $lane_nets] lane nets left unbuffered"
}

# Repair slew, capacitance, setup and hold on the parasitics given
# Slew and capacitance are repaired again last, since hold buffers can be left
# driving long wires.
# The output lanes are left out of repair. With both corners loaded, their
# divided clocks take the slow corner's latency up to the divider at the fast
# one too, slow data against a fast strobe at the ports and a late capture at
# the lane registers. These paths are judged in a session with one corner.
proc repair_stage {parasitics} {
  global setup_margin hold_margin max_wire_length
  set_false_path -to [get_ports {tx_data* tx_frame*}]
  set_false_path -hold -to [get_clocks {tx_clk0_lane tx_clk1_lane}]
  keep_lane_nets
  repair_design -max_wire_length $max_wire_length
  set_dont_use {sg13g2_buf_1}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
  remove_rebuffer_chains $parasitics
  repair_timing -hold -hold_margin $hold_margin
  repair_design -max_wire_length $max_wire_length
}


# Clock pins of the spine's core_clk sinks: registers and memories
proc spine_clock_pins {} {
  global delay_line_master tracker_master slice_master
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks core_clk]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $slice_master &&
        [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] >= 0} {
      lappend pins $pin
    }
  }
  foreach master [list $delay_line_master $tracker_master] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
      lappend pins [get_pins -of_objects $cell -filter "name == A_CLK"]
    }
  }
  return $pins
}

# Latest rising arrival at each pin
proc pin_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}


# Report setup at the slow corner and hold at each corner loaded
proc report_stage_timing {stage} {
  global build_dir chip_corners
  set report_dir $build_dir/reports
  report_checks -path_delay max -group_path_count 10 -format end > $report_dir/${stage}_endpoints.rpt
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $report_dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 > $report_dir/${stage}_hold_paths.rpt
  report_design_area
  puts [format "chip: %s setup wns %.3f ns, tns %.3f ns" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
  foreach corner $chip_corners {
    puts [format "chip: %s %s setup %.3f ns, hold %.3f ns" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    puts [format "chip: worst %-9.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Place of every pin of each net
proc net_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# Destroy the wires of the nets whose pins changed or moved since a snapshot
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# Gate pins that an antenna report marks as violated
proc antenna_pins {report} {
  set pins {}
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [string match *VIOLATED* $line]} {
      lappend pins $pin
      set pin ""
    }
  }
  close $file
  return [lsort -unique $pins]
}

# Start a repair on a routed database
# Each placed cell's master and every net's pins are noted, so that
# legalization moves only the cells that repair adds or resizes and only the
# nets whose pins change lose their wires. The incremental router starts
# before any change, since it takes only nets made after its start: 453 clock
# leaf nets that the leaf balancing made before it were left open.
proc start_routed_repair {} {
  global routed_masters routed_places
  set routed_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
      dict set routed_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set routed_places [net_places]
  remove_fillers
  global_route -start_incremental
}

# Legalize the repaired cells, route the changed nets globally and fill the rows again
proc end_routed_repair {label} {
  global routed_masters routed_places build_dir filler_cells
  set block [ord::get_db_block]
  set locked {}
  dict for {name master} $routed_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "chip: [llength $locked] unchanged cells locked for legalization"
  detailed_placement -max_displacement {800 800}
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "chip: [destroy_changed_wires $routed_places] nets changed by repair"
  # No congestion report file here: with -end_incremental OpenROAD wrote the
  # markers to a file with a garbage name, and stopped on ODB-0269 when that
  # name held a slash.
  global_route -end_incremental -allow_congestion -verbose
  filler_placement $filler_cells
  check_placement
  global_connect
}

# Extract a routed stage's wires for the corners, as sign-off does
# Extraction drops the router's patches, so the stage's database is written
# before it. The cuts take sign-off's resistance, and the slow and fast
# corners scale the capacitance by 1.12 and 0.88 as its extraction rules do.
proc extract_corners {stage} {
  global build_dir
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  set file [open $build_dir/$stage.spef]
  set spef [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $build_dir/${stage}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $file
  }
}

# Read a routed stage's extraction at each corner loaded
proc read_corner_spefs {stage} {
  global build_dir chip_corners
  foreach corner $chip_corners {
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
  }
}

# Route in detail, then give each gate that a route breaks a diode and route again
proc route_in_detail {label {max_rounds 3} {end_iter 64}} {
  global build_dir
  detailed_route -output_drc $build_dir/reports/${label}_drc.rpt -droute_end_iter $end_iter -verbose 1

  # Keep the routed database before the antenna rounds
  write_db $build_dir/${label}_detailed.odb
  return [antenna_rounds $label $max_rounds $end_iter]
}

# Give each gate that a route breaks a diode and route again, up to max_rounds times
# The kit's antenna repair reroutes through the global router, and on a routed
# database its guides stopped the detailed router with DRT-0352. Here each
# violated gate pin gets a diode beside it, and the nets that change lose
# their wires and are routed again in detail within their own guides, which
# gain a box over the diode and its gate. Routed again through the incremental
# global router instead, with the routes kept off the memories, the nets of
# run chip-route-18's antenna stage went from 16 to 66 detours of over three
# times their span (23 to 215 mm of guides), and a buf_8 net of the tap
# aligner from 4.1 to 10.2 mm (1.745 pF, setup -2.491 ns at slow).
# Returns the number of gate pins still over the rule.
proc antenna_rounds {label max_rounds end_iter} {
  global build_dir antenna_cell filler_cells
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set route_args [list -output_drc $build_dir/reports/${label}_drc.rpt -droute_end_iter $end_iter -verbose 1]
  set rounds 0

  # Hold the placed cells where they are, so that legalization moves only the
  # new diodes and no other net loses its wires
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  while {$rounds < $max_rounds} {
    set report $build_dir/reports/${label}_antennas_$rounds.rpt
    check_antennas -report_file $report
    set pins [antenna_pins $report]
    if {![llength $pins]} {
      break
    }
    set before [net_places]
    remove_fillers
    set diodes {}
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      set diode [odb::dbInst_create $block $diode_master "antenna_${label}_${rounds}_[incr ::antenna_diodes]"]
      lassign [$iterm getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend diodes $diode $iterm

      # Release a net kept from repair, such as an output lane's, for its diode
      set net [$iterm getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $kept
    }
    detailed_placement -max_displacement {200 50}
    check_placement -verbose
    puts "chip: $label round $rounds, [llength $pins] diodes, [destroy_changed_wires $before] nets rerouted"
    foreach {diode iterm} $diodes {
      diode_guides $diode $iterm

      $diode setPlacementStatus LOCKED
      lappend locked $diode
    }
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$route_args
    incr rounds
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set report $build_dir/reports/${label}_antennas.rpt
  check_antennas -report_file $report
  set left [llength [antenna_pins $report]]
  puts "chip: $label with $rounds rounds of antenna repair, $left gate pins over the rule"
  return $left
}

# Cover a diode and the gate pin that it serves with guides of their net
# Metal1 in the diode's and the gate's global routing cells, for pin access,
# and Metal2 over the cells between them, on the cell grid. A diode protects
# a layer only if it joins the gate's wire below it: with Metal3 in the guide
# too, one read-data net of delay line 1 kept its Metal2 violation through
# four rounds, one diode more each round (run chip-route-18).
proc diode_guides {diode iterm} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set net [$iterm getNet]
  set step [lindex [[$block getGCellGrid] getGridX] 1]
  set box [$diode getBBox]
  lassign [$iterm getAvgXY] found x y
  set cells [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $x $y $x $y]]
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1
    odb::dbGuide_create $net [$tech findLayer Metal1] [$tech findLayer Metal2] \
      [odb::new_Rect [expr {$x0 / $step * $step}] [expr {$y0 / $step * $step}] \
        [expr {($x1 / $step + 1) * $step}] [expr {($y1 / $step + 1) * $step}]] 0
  }
  set x0 [expr {min([$box xMin], $x) / $step * $step}]
  set y0 [expr {min([$box yMin], $y) / $step * $step}]
  set x1 [expr {(max([$box xMax], $x) / $step + 1) * $step}]
  set y1 [expr {(max([$box yMax], $y) / $step + 1) * $step}]
  odb::dbGuide_create $net [$tech findLayer Metal2] [$tech findLayer Metal2] [odb::new_Rect $x0 $y0 $x1 $y1] 0
}
