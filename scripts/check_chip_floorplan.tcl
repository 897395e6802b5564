# Chip floorplan check

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
set odb_file [expr {[info exists ::env(CHIP_CHECK_ODB)] ? $::env(CHIP_CHECK_ODB) : "$::env(CHIP_BUILD)/3_place.odb"}]
puts "check: reading $odb_file"
read_chip_libs slow
read_db $odb_file
read_chip_constraints
set block [ord::get_db_block]
set failures 0

# Report one target
proc judge {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

# Bounding box of an instance in microns
proc box_of {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
  core_left core_bottom core_right core_top
puts [format "check: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# Outline
judge [expr {abs($die_width - $die_height) < 1.0}] "the die is square"

# Slices: orientation, quadrant and pad edge
set slice_targets {
  u_slice0 {R0 west south}
  u_slice1 {MX west north}
  u_slice2 {MY east south}
  u_slice3 {R180 east north}
}
set slice_boxes [dict create]
dict for {name target} $slice_targets {
  lassign $target orientation side half
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    judge 0 "$name exists"
    continue
  }
  set box [box_of $inst]
  dict set slice_boxes $name $box
  lassign $box x0 y0 x1 y1
  judge [expr {[$inst getOrient] eq $orientation}] "$name is $orientation ([$inst getOrient])"
  set edge_gap [expr {$side eq "west" ? $x0 - $core_left : $core_right - $x1}]
  judge [expr {abs($edge_gap) < 0.5}] [format "%s stands against the %s core edge (%.2f um off)" $name $side $edge_gap]
  set centre_y [expr {($y0 + $y1) / 2}]
  set in_half [expr {$half eq "south" ? $centre_y < $die_height / 2 : $centre_y > $core_bottom + ($y1 - $y0)}]
  judge $in_half "$name lies in the $half part of its side"
}

# Slices: channels between the two slices of one side
foreach {lower upper} {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![dict exists $slice_boxes $lower] || ![dict exists $slice_boxes $upper]} {
    continue
  }
  set channel [expr {[lindex [dict get $slice_boxes $upper] 1] - [lindex [dict get $slice_boxes $lower] 3]}]
  judge [expr {$channel >= 0.0 && $channel <= 40.0}] [format "channel between %s and %s is %.2f um (0 to 40)" $lower $upper $channel]
}

# Memories: count, orientation and facing pairs
# A macro's pins lie on its bottom edge, so R0 and MY face south, MX and R180 north.
set delay_lines {}
set tracker {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend delay_lines $inst }
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend tracker $inst }
  }
}
judge [expr {[llength $delay_lines] == 8 && [llength $tracker] == 1}] \
  "eight delay lines and one tracker store ([llength $delay_lines], [llength $tracker])"
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MY} ? "south" : "north"}]
}
set adder_y [expr {([lindex [dict get $slice_boxes u_slice0] 3] + [lindex [dict get $slice_boxes u_slice1] 1]) / 2}]
foreach inst $delay_lines {
  set name [$inst getName]
  lassign [box_of $inst] x0 y0 x1 y1
  if {![regexp {\[(\d+)\\?\]} $name -> beam]} {
    judge 0 "$name names its beam"
    continue
  }
  set half [expr {$beam % 2 ? "north" : "south"}]
  set in_half [expr {$half eq "south" ? $y1 < $adder_y : $y0 > $adder_y}]
  judge $in_half "delay line of beam $beam lies in the $half half of the column"
  set partner ""
  set gap 1e9
  foreach other $delay_lines {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    set here [expr {[pin_side $inst] eq "north" ? $oy0 - $y1 : $y0 - $oy1}]
    if {$here >= 0 && $here < $gap} {
      set gap $here
      set partner $other
    }
  }
  set facing [expr {$partner ne "" && [pin_side $partner] ne [pin_side $inst] && $gap >= 40.0 && $gap <= 120.0}]
  judge $facing [format "delay line of beam %s faces %s across a %.2f um strip" $beam \
    [expr {$partner eq "" ? "nothing" : "its partner"}] $gap]
}
foreach inst $tracker {
  lassign [box_of $inst] x0 y0 x1 y1
  set room [expr {[pin_side $inst] eq "north" ? $core_top - $y1 : $y0 - $core_bottom}]
  judge [expr {[pin_side $inst] eq "north" && $room > 100.0}] \
    [format "tracker store faces the north band's logic (%.2f um of room)" $room]
}

# Macros: inside the core, fixed, and apart
set macros [concat [dict keys $slice_targets] [lmap inst [concat $delay_lines $tracker] {$inst getName}]]
set overlaps 0
set outside 0
set loose 0
foreach first $macros {
  set inst [$block findInst $first]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $core_left - 0.01 || $y0 < $core_bottom - 0.01 || $x1 > $core_right + 0.01 || $y1 > $core_top + 0.01} {
    incr outside
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr loose
  }
  foreach second $macros {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [box_of [$block findInst $second]] u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      incr overlaps
    }
  }
}
judge [expr {$outside == 0 && $overlaps == 0 && $loose == 0}] \
  "macros lie inside the core, apart and fixed ($outside outside, $overlaps overlaps, $loose not fixed)"

# Pads: edge of every signal pad
set pad_sides {
  {^pad_(core_clk|rst_n|test_mode|scan_en|tx_clk_0|tx_frame_0|tx_data0_\d+)$} south
  {^pad_(tx_clk_1|tx_frame_1|tx_data1_\d+|spi_\w+)$} north
  {^pad_(rx_clk_[01]|rx_frame_[01]|rx_data[01]_\d+)$} west
  {^pad_(rx_clk_[23]|rx_frame_[23]|rx_data[23]_\d+)$} east
}
set signal_pads 0
set misplaced {}
set supplies [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distances [dict create west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
    dict incr supplies $kind
    continue
  }
  incr signal_pads
  set expected ""
  foreach {pattern side} $pad_sides {
    if {[regexp $pattern [$inst getName]]} {
      set expected $side
    }
  }
  if {$expected ne $edge} {
    lappend misplaced "[$inst getName] on $edge, not [expr {$expected eq "" ? "any" : $expected}]"
  }
  if {[$inst getName] in {pad_core_clk pad_rst_n} && abs($x - $die_width / 2) > 200.0} {
    lappend misplaced "[$inst getName] is [format %.0f [expr {$x - $die_width / 2}]] um from the south centre"
  }
}
judge [expr {$signal_pads == 76}] "76 signal pads ($signal_pads)"
judge [expr {[llength $misplaced] == 0}] "every signal pad on its edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"
puts "check: supply pads [join [lmap {kind count} $supplies {format "%s %d" $kind $count}] {, }]"
judge [expr {[dict size $supplies] == 4}] "core and I/O supply pads of both rails"

# Pads: a filler beside every supply pad
set pad_insts [lmap inst [$block getInsts] {
  expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set abutting {}
foreach first $pad_insts {
  lassign [box_of $first] x0 y0 x1 y1
  foreach second $pad_insts {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set masters "[[$first getMaster] getName] [[$second getMaster] getName]"
    if {![regexp {sg13g2_IOPad(IO)?V(dd|ss)\M} $masters]} {
      continue
    }
    lassign [box_of $second] u0 v0 u1 v1
    if {$x0 <= $u1 + 0.01 && $u0 <= $x1 + 0.01 && $y0 <= $v1 + 0.01 && $v0 <= $y1 + 0.01} {
      lappend abutting "[$first getName]/[$second getName]"
    }
  }
}
judge [expr {[llength $abutting] == 0}] "no supply pad abuts another pad[expr {[llength $abutting] ? ": [join [lrange $abutting 0 9] {, }]" : ""}]"

# Pads: the ring runs unbroken from corner to corner on every edge
# Each edge's pads, fillers and corner cells must tile the pad row, so that the
# I/O cells' supply rails close round the die.
set ring_cells [lmap inst [$block getInsts] {
  expr {[regexp {^sg13g2_(IOPad|Filler|Corner)} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set ring_gaps {}
foreach side {south north west east} {
  set spans {}
  foreach inst $ring_cells {
    lassign [box_of $inst] x0 y0 x1 y1
    set on_side [dict get [dict create \
      south [expr {$y1 <= $die_height / 4}] north [expr {$y0 >= 3 * $die_height / 4}] \
      west [expr {$x1 <= $die_width / 4}] east [expr {$x0 >= 3 * $die_width / 4}]] $side]
    if {$on_side} {
      lappend spans [expr {$side in {south north} ? [list $x0 $x1] : [list $y0 $y1]}]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set reach [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    if {[lindex $span 0] > $reach + 0.001} {
      lappend ring_gaps [format "%s %.2f um at %.2f" $side [expr {[lindex $span 0] - $reach}] $reach]
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
}
judge [expr {[llength $ring_gaps] == 0}] "the pad ring has no gap[expr {[llength $ring_gaps] ? ": [join [lrange $ring_gaps 0 9] {, }]" : ""}]"

# Layers: the chip grid over the slices and memories
# The slices own TopMetal1 inside their outline, the chip's straps cross them on
# TopMetal2, and Metal5 straps cross every memory.
proc grid_shapes {layer x0 y0 x1 y1} {
  set count 0
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        set u0 [ord::dbu_to_microns [$shape xMin]]
        set v0 [ord::dbu_to_microns [$shape yMin]]
        set u1 [ord::dbu_to_microns [$shape xMax]]
        set v1 [ord::dbu_to_microns [$shape yMax]]
        if {$u0 < $x1 - 1 && $x0 + 1 < $u1 && $v0 < $y1 - 1 && $y0 + 1 < $v1} {
          incr count
        }
      }
    }
  }
  return $count
}
dict for {name box} $slice_boxes {
  judge [expr {[grid_shapes TopMetal1 {*}$box] == 0}] "no chip TopMetal1 over $name"
  judge [expr {[grid_shapes TopMetal2 {*}$box] > 0}] "TopMetal2 straps cross $name"
}
set bare 0
foreach inst [concat $delay_lines $tracker] {
  if {[grid_shapes Metal5 {*}[box_of $inst]] == 0} {
    incr bare
  }
}
judge [expr {$bare == 0}] "Metal5 straps cross every memory ($bare without)"

# Follow a net through buffers and delay cells to its loads
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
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

# Return a net's driver, through buffers and delay cells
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

# Spine scan chains: trace each from its slice's feed-through to its tx pad
# Chain j takes rx_data<j>[2] through slice j's scan_through pin and ends at
# tx_data0[4 + j] for j = 0, 1 and tx_data1[j + 2] for j = 2, 3, through a mux
# that test_mode selects.
set falling {}
foreach cell [all_registers -cells -edge_triggered -fall_clock [all_clocks]] {
  dict set falling [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![[$inst getMaster] isBlock]} {
    dict set scan_flops [$inst getName] 0
  }
}
set test_select [[$block findInst pad_test_mode] findITerm p2c]
set lengths {}
foreach index {0 1 2 3} output_pad {pad_tx_data0_4 pad_tx_data0_5 pad_tx_data1_4 pad_tx_data1_5} {
  set lane_loads [net_loads [[[$block findInst pad_rx_data${index}_2] findITerm p2c] getNet]]
  set outside [lmap load $lane_loads {expr {[[$load getInst] getName] eq "u_slice$index" ? [continue] : [$load getInst]}}]
  judge [expr {[llength $lane_loads] && ![llength $outside]}] \
    "pad_rx_data${index}_2 drives only u_slice$index ([llength $outside] other loads)"
  set net [[[$block findInst u_slice$index] findITerm scan_through] getNet]
  set chain {}
  set broken ""
  while {1} {
    set next [lmap load [net_loads $net] {
      expr {[[$load getMTerm] getName] eq "SCD" ? [$load getInst] : [continue]}
    }]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set broken ", [llength $next] scan data pins on one net"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $scan_flops [$inst getName]] && [dict get $scan_flops [$inst getName]]} {
      set broken ", a loop at [$inst getName]"
      break
    }
    dict set scan_flops [$inst getName] 1
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths [llength $chain]

  # The chain's end drives the select input of its pad's test mux
  set pad_driver [net_driver [[[$block findInst $output_pad] findITerm c2p] getNet]]
  set ends_at_pad 0
  set mux ""
  if {$pad_driver ne "" && [llength $chain] && [string match sg13g2_mux2_* [[[$pad_driver getInst] getMaster] getName]]} {
    set mux [$pad_driver getInst]
    set chain_end [net_driver [[$mux findITerm A1] getNet]]
    set select [net_driver [[$mux findITerm S] getNet]]
    set ends_at_pad [expr {$chain_end eq [[lindex $chain end] findITerm Q] && $select eq $test_select}]
  }
  judge [expr {$broken eq "" && $ends_at_pad}] \
    "spine chain $index runs from u_slice$index/scan_through to $output_pad through [llength $chain] flops$broken"

  # A rising-edge flop takes the chain's input from its pad, and no chain ends on a synchronizer's first stage
  set falling_count [llength [lmap inst $chain {expr {[dict exists $falling [$inst getName]] ? 1 : [continue]}}]]
  set leads_rising [expr {[llength $chain] && ![dict exists $falling [[lindex $chain 0] getName]]}]
  judge $leads_rising "spine chain $index starts on a rising-edge flop ($falling_count falling-edge flops inside)"
  if {[llength $chain]} {
    set last [lindex $chain end]
    set loads [lmap load [net_loads [[$last findITerm Q] getNet]] {
      expr {[[$load getMTerm] getName] eq "SCD" || [$load getInst] eq $mux ? [continue] : $load}
    }]
    set first_stage [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
    judge [expr {!$first_stage}] "spine chain $index does not end on a synchronizer's first stage ([$last getName])"
  }
}
set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
judge [expr {$unchained == 0}] "every spine scan flop is in a chain ($unchained of [dict size $scan_flops] left out)"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge [expr {$shortest > 0 && $longest - $shortest <= 0.05 * $longest}] "spine chains within 5% in length ([join $lengths {, }] flops)"

# Scan enable reaches every scan flop of the spine
set enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
set enabled 0
foreach load [net_loads $enable] {
  if {[[$load getMTerm] getName] eq "SCE" && [dict exists $scan_flops [[$load getInst] getName]]} {
    incr enabled
  }
}
judge [expr {$enabled == [dict size $scan_flops]}] "scan_en reaches all [dict size $scan_flops] spine scan flops ($enabled)"

# Utilization of the spine's area
set spine_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of $inst] x0 y0 x1 y1
    set spine_area [expr {$spine_area - ($x1 - $x0) * ($y1 - $y0)}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set spine_area [expr {$spine_area - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $spine_area}]
judge [expr {$utilization <= 60.0}] [format "spine cells fill %.1f%% of the spine's %.0f um2 (at most 60%%)" $utilization $spine_area]

if {$failures} {
  puts "check: $failures floorplan targets missed"
  exit 1
}
puts "check: all floorplan targets met"
