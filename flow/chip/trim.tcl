# Chip clock trim on the routed wires
# The skew stage holds its delayed registers under a ceiling on the
# extraction of its first route, and its trim's route can move them past it:
# beam 0's read_base[0] and read_base[3] saw the clock 0.800 ns after the
# spine's earliest sink at slow in run chip-route-17, against the tree's skew
# limit of 0.8 ns. The same run missed setup by 0.094 ns on the tracker's step
# paths from g_head[2].rate[1], a register that the leaf balancing had put
# behind four delay cells. This stage reads the skew stage's extraction and
# takes delay cells off the clock paths of two kinds of register:
# - a register that sees the clock more than skew_ceiling after the spine's
#   earliest sink, until it no longer does;
# - a register that starts a path missing setup, until the path would meet
#   the setup margin.
# A cell goes only while every register behind it keeps its setup margin on
# the paths it ends, its hold margin at slow and fast on the paths it starts,
# and its clock no earlier than the spine's earliest sink. Each cell's delay
# is read from the timing at each corner. The hold stage after it repairs
# hold in both modes on this stage's extraction.

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
# The skew stage's ceiling over the spine's earliest sink, inside the limit of 0.8 ns
set skew_ceiling 0.75
if {[info exists ::env(CHIP_EXTRACT)]} {
  open_chip $::env(CHIP_EXTRACT)
  extract_corners $::env(CHIP_EXTRACT)
  exit
}
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/chip/detours.tcl
open_chip 5_4_skew {slow fast}
read_chip_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]
read_corner_spefs 5_4_skew

# The output lanes are timed apart, as in the repair stage
set_false_path -to [get_ports {tx_data* tx_frame*}]
set_false_path -hold -to [get_clocks {tx_clk0_lane tx_clk1_lane}]
report_stage_timing trim_before

# Latest arrival at each pin without the OCV derates, as the tree's skew is judged
# The derates of the constraints are set again afterwards.
proc underated_arrivals {pins} {
  global func_sdc
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  sta::worst_slack_cmd max
  set arrivals [pin_arrivals $pins]
  set file [open $func_sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
    }
  }
  close $file
  sta::worst_slack_cmd max
  return $arrivals
}

# Worst slack of the paths from or to some pins, or 1e9 without a path
# find_timing_paths gives the worst path of each path group, such as the
# recovery checks' group ahead of core_clk's, so the least of them is taken.
proc pins_slack {direction pins delay corner} {
  set slack 1e9
  foreach path [find_timing_paths -$direction $pins -path_delay $delay -corner $corner] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# A register's data, scan and reset inputs
proc register_inputs {cell} {
  return [get_pins -of_objects $cell -filter "direction == input && name != CLK"]
}

# Clock pins behind a delay cell, through the buffers and gates of the tree
# Returns nothing if the cell also clocks a memory, a slice or a port.
proc clock_pins_behind {inst} {
  set pins {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set output [$load findITerm X]
      if {$output eq "NULL"} {
        set output [$load findITerm GCLK]
      }
      if {$output ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[string match sg13g2_*df* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$load getName]/CLK]
      } else {
        return {}
      }
    }
  }
  return $pins
}

# Delay cells on a register's clock path, from the register up
# The path is followed through the tree's buffers up to the first clock gate
# or the pad, so a cell ahead of a leaf's buffer counts too; taking it off
# moves every register of that leaf.
proc register_delay_cells {pin} {
  global delay_cell
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "X"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $delay_cell &&
        ([string match skew_chain_* $name] || [string match *_delay_* $name])} {
      lappend cells $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# Delay of a cell at slow, late, and at fast, early, with the OCV derates
proc cell_delays {inst} {
  set name [$inst getName]
  set in [get_pins $name/A]
  set out [get_pins $name/X]
  return [list [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}] \
    [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]]
}

# The spine's sinks and the ceiling
set sink_pins [concat {*}[dict values [clock_leaves]]]
set sink_arrivals [underated_arrivals $sink_pins]
set earliest [tcl::mathfunc::min {*}$sink_arrivals]
set latest [tcl::mathfunc::max {*}$sink_arrivals]
set ceiling [expr {$earliest + $skew_ceiling}]
puts [format "chip: spine clock sinks %.3f to %.3f ns at slow without derates, ceiling %.3f ns" \
  $earliest $latest $ceiling]
set underated [dict create]
foreach pin $sink_pins arrival $sink_arrivals {
  dict set underated [get_full_name $pin] $arrival
}

# What each register's checks allow its clock to come earlier by
# Slacks are noted once; shift holds what the stage has taken off so far.
set room [dict create]
proc register_room {pin} {
  global room setup_margin hold_margin earliest underated
  set name [get_full_name $pin]
  if {![dict exists $room $name]} {
    set cell [get_cells -of_objects $pin]
    dict set room $name [dict create \
      setup_in [expr {[pins_slack to [register_inputs $cell] max slow] - $setup_margin}] \
      hold_slow [expr {[pins_slack from $pin min slow] - $hold_margin}] \
      hold_fast [expr {[pins_slack from $pin min fast] - $hold_margin}] \
      setup_out [pins_slack from $pin max slow] \
      early [expr {[dict get $underated $name] - $earliest}] \
      shift_slow 0.0 shift_fast 0.0]
  }
  return [dict get $room $name]
}

# Take a delay cell off if every register behind it allows, and note it
set removed {}
proc take_off {inst} {
  global room removed
  set pins [clock_pins_behind $inst]
  if {![llength $pins]} {
    return 0
  }
  lassign [cell_delays $inst] slow fast
  foreach pin $pins {
    set entry [register_room $pin]
    set shift_slow [expr {[dict get $entry shift_slow] + $slow}]
    set shift_fast [expr {[dict get $entry shift_fast] + $fast}]
    foreach {check shift} [list setup_in $shift_slow hold_slow $shift_slow hold_fast $shift_fast early $shift_slow] {
      if {[dict get $entry $check] < $shift} {
        puts [format "chip: keep %s (%.3f ns): %s of %s allows %.3f ns" [$inst getName] $slow $check \
          [get_full_name $pin] [dict get $entry $check]]
        return 0
      }
    }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    dict with room $name {
      set shift_slow [expr {$shift_slow + $slow}]
      set shift_fast [expr {$shift_fast + $fast}]
    }
  }
  lappend removed [$inst getName]
  puts [format "chip: trim %s, %.3f ns at slow and %.3f ns at fast off %d clock pins" \
    [$inst getName] $slow $fast [llength $pins]]
  return 1
}

# Bring the registers over the ceiling under it
foreach pin $sink_pins arrival $sink_arrivals {
  if {$arrival <= $ceiling || ![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  foreach inst [register_delay_cells $pin] {
    if {$arrival - [dict get [register_room $pin] shift_slow] <= $ceiling} {
      break
    }
    if {[lsearch -exact $removed [$inst getName]] < 0} {
      take_off $inst
    }
  }
  puts [format "chip: %s at %.3f ns, %.3f ns taken off" $name $arrival [dict get [register_room $pin] shift_slow]]
}

# Start the paths that miss setup earlier
set starts {}
# Every start of such a path counts, not only that of each endpoint's worst:
# the step's adder takes a head register's value and rate bits into the same
# first gate, and run chip-route-18's first trial sped up only the rate
# register of beam 0's worst path, leaving the value register's path 0.012 ns
# better than before.
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 100 \
    -unique_paths_to_endpoint -slack_max $setup_margin] {
  # A path from a register starts at its output pin
  set start [get_property $path startpoint]
  if {![string match */Q [get_full_name $start]]} {
    continue
  }
  set cell [get_cells -of_objects $start]
  set name [get_full_name $cell]/CLK
  if {[lsearch -exact $starts $name] < 0 && [string match sg13g2_*df* [get_property $cell ref_name]] &&
      [dict exists $underated $name]} {
    lappend starts $name
  }
}
puts "chip: [llength $starts] registers start paths that miss setup"
foreach name $starts {
  set pin [get_pins $name]
  foreach inst [register_delay_cells $pin] {
    set entry [register_room $pin]
    if {[dict get $entry setup_out] + [dict get $entry shift_slow] >= $setup_margin} {
      break
    }
    if {[lsearch -exact $removed [$inst getName]] < 0} {
      take_off $inst
    }
  }
  set entry [register_room $pin]
  puts [format "chip: %s starts a path at %.3f ns, %.3f ns taken off" $name [dict get $entry setup_out] \
    [dict get $entry shift_slow]]
}

# Take the cells off and route their nets
if {![llength $removed]} {
  puts "chip: no delay cell to take off"
  file copy -force $build_dir/reports/skew_trim_drc.rpt $build_dir/reports/trim_drc.rpt
  save_routed_chip 5_4_trim
} else {
  keep_routes_off_memories
  start_routed_repair
  remove_delay_cells $removed
  end_routed_repair trim
  route_in_detail trim 0 $route_end_iter
  save_routed_chip 5_4_trim
}

# Extract the wires for the hold stage and time them
set ::env(CHIP_EXTRACT) 5_4_trim
exec openroad -no_init -exit -threads [ord::thread_count] -log $build_dir/logs/extract_5_4_trim.log \
  $::env(PROJECT_ROOT)/flow/chip/trim.tcl >@ stdout 2>@ stderr
unset ::env(CHIP_EXTRACT)
if {[llength $removed]} {
  read_corner_spefs 5_4_trim
  report_stage_timing trim_routed
  set sink_arrivals [underated_arrivals [concat {*}[dict values [clock_leaves]]]]
  puts [format "chip: spine clock sinks %.3f to %.3f ns at slow without derates after the trim" \
    [tcl::mathfunc::min {*}$sink_arrivals] [tcl::mathfunc::max {*}$sink_arrivals]]
}
