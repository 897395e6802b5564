# Chip repair on the wires of the repair before
# The first repair times each net that it changes with no wire (EST-0027), so
# it leaves its own repeaters and resized drivers unjudged: a buf_1 that it
# put on a net drove 0.88 pF into delay line 2's A_MEN, the worst setup path
# (-6.917 ns, run chip-route-7), while its own estimate was -0.957 ns. This
# stage reads the extraction of that repair's routes and repairs slew,
# capacitance, setup and functional hold again, routes the changes, extracts
# them and repeats. One such round on the database of run chip-route-7 took
# setup from -6.917 to -1.096 ns, and the slew misses from 194 to 138 pins.
#
# Extraction drops the router's patches, so each round's routed database is
# written first and extracted by this script in a process of its own, started
# with CHIP_EXTRACT set to the stage's name.
#
# Each round runs in a process of its own too, started with CHIP_REPAIR_ROUND
# set to its number, on the database and extraction of the round before. A
# round that ends is marked with the stage's input stamp, and a stage started
# again on the same inputs goes on after the last marked round. A round takes
# over an hour on eleven threads, and a build stopped in this stage started
# again at round 1; runs chip-route-11 and chip-route-12 were carried on by
# hand from the saved database of the round before, as each round now is.

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
if {[info exists ::env(CHIP_EXTRACT)]} {
  open_chip $::env(CHIP_EXTRACT)
  extract_corners $::env(CHIP_EXTRACT)
  exit
}

# Two rounds: a third one stopped on RSZ-0074 in run chip-route-17, when
# repair_design and then repair_timing built a buffer tree on a net whose
# global route reached one of its two pins. The skew stage after this one
# takes the last setup misses.
set rounds 2

# Run the rounds, each in a process of its own, after the last one that ended on these inputs
if {![info exists ::env(CHIP_REPAIR_ROUND)]} {
  # The stamp that make wrote for this stage; a stage run by hand has none
  # and starts at round 1
  set inputs ""
  set stamp $build_dir/stamps/5_4_repair.md5
  if {[file readable $stamp]} {
    set stream [open $stamp]
    set inputs [string trim [read $stream]]
    close $stream
  }
  set source 5_3_eco
  set first 1
  for {set round $rounds} {$round >= 1 && $inputs ne ""} {incr round -1} {
    set mark $build_dir/5_4_repair_$round.done
    if {![file readable $mark]} {
      continue
    }
    set stream [open $mark]
    set marked [string trim [read $stream]]
    close $stream
    if {$marked eq $inputs} {
      set source 5_4_repair_$round
      set first [expr {$round + 1}]
      puts "chip: repair round $round ended earlier on these inputs, going on from $source"
      break
    }
  }
  for {set round $first} {$round <= $rounds} {incr round} {
    set stage 5_4_repair_$round
    file delete -force $build_dir/$stage.done
    set ::env(CHIP_REPAIR_ROUND) $round
    set ::env(CHIP_REPAIR_SOURCE) $source
    exec openroad -no_init -exit -threads [ord::thread_count] -log $build_dir/logs/repair_round_$round.log \
      $::env(PROJECT_ROOT)/flow/chip/repair.tcl >@ stdout 2>@ stderr
    unset ::env(CHIP_REPAIR_ROUND) ::env(CHIP_REPAIR_SOURCE)
    # Extract the round's wires in a process of its own
    set ::env(CHIP_EXTRACT) $stage
    exec openroad -no_init -exit -threads [ord::thread_count] -log $build_dir/logs/extract_$stage.log \
      $::env(PROJECT_ROOT)/flow/chip/repair.tcl >@ stdout 2>@ stderr
    unset ::env(CHIP_EXTRACT)
    if {$inputs ne ""} {
      set stream [open $build_dir/$stage.done w]
      puts $stream $inputs
      close $stream
    }
    set source $stage
  }

  # Report the last round on its extraction, as a round opens it
  source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
  open_chip $source {slow fast}
  read_chip_constraints
  set_chip_routing
  set_propagated_clock [all_clocks]
  read_corner_spefs $source
  report_stage_timing ${source}_extracted
  file copy -force $build_dir/reports/repair_${rounds}_drc.rpt $build_dir/reports/repair_drc.rpt
  # The shift stage after this one reads the last round's extraction
  foreach corner $chip_corners {
    file copy -force $build_dir/${source}_$corner.spef $build_dir/5_4_repair_$corner.spef
  }
  save_chip 5_4_repair
  exit
}

source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/chip/detours.tcl
set source $::env(CHIP_REPAIR_SOURCE)
set round $::env(CHIP_REPAIR_ROUND)
open_chip $source {slow fast}
read_chip_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]

# A driver's database pin, or NULL where it has none, or its net is absent,
# kept from repair or a clock
proc repairable_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    return NULL
  }
  return $iterm
}

# Mend the drivers and memory inputs that repair cannot
# On the extracted wires repair_design neither buffers (makeBufferedNet
# fails, RSZ-0075) nor resizes these: it found 55 slew and 41 capacitance
# misses and changed none of them (database of run chip-route-7 after one
# more round). Most are buffers of earlier repairs driving a pair of facing
# delay lines' inputs, or a long net over their limit. Each such buffer over
# its capacitance limit becomes a buf_16, and each memory input over its slew
# limit gets a buf_4 at its pin, so that the long wire ends on a cell with a
# 2.5 ns limit rather than on the memory's 0.595 ns one.
proc mend_limits {label} {
  global delay_line_master tracker_master slice_master
  set resized 0
  set ports 0
  set driven 0
  set repeaters 0
  set drivers {}
  foreach name [limit_violators max_capacitance] {
    set pin [flat_pin $name]
    if {$pin ne "" && [get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  foreach name [limit_violators max_slew] {
    set pin [flat_pin $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list $delay_line_master $tracker_master]} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 3.0}]] \
        -buffer_name ${label}_memory_repeater_[incr repeaters]
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers $driver
    }
  }
  # A weak driver of a long net
  # Repair left gates such as an xor2_1 driving 127 fF with a 1.640 ns edge
  # into the beam adder's carry chain (-0.850 ns, run repair-1). A buffer
  # driving the net is made a buf_16; any other standard cell gets a buf_8 at
  # its output that takes all of its loads. Clock nets, tie cells and clock
  # gates stay as they are; memories, slices and pads are buffered below.
  foreach pin [lsort -unique [lmap driver $drivers {get_full_name $driver}]] {
    set pin [flat_pin $pin]
    set iterm [repairable_driver $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in [list $delay_line_master $tracker_master]} {
      # A memory output over its 64 fF limit (A_DOUT[19] of delay line 5 drove
      # 119.7 fF, run repair-1) gets a buf_8 below its pin
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 3.0}]] \
        -buffer_name ${label}_memory_output_[incr driven]
      continue
    }
    # A slice output or a pad's core-side output over its limit gets a
    # buf_16 at its pin, which legalization brings to the nearest row. The
    # slice's stat_write_position[0] drove 558 fF into a repeater 137 um away,
    # with a 3.613 ns edge there, and the rst_n pad 563.8 fF with a 1.554 ns
    # edge (run chip-route-9); the slice's ports and pads cannot be resized.
    if {$master eq $slice_master || ([string match sg13g2_IOPad* $master] && [[$iterm getMTerm] getName] eq "p2c")} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${label}_port_repeater_[incr ports]
      continue
    }
    if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master] \
        || [string match sg13g2_*lgcp* $master] || [string match sg13g2_tie* $master]} {
      continue
    }
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
      replace_cell $cell sg13g2_buf_16
      incr resized
    } elseif {![regexp {^sg13g2_buf_16$} $master]} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${label}_driver_repeater_[incr driven]
    }
  }
  puts "chip: $label, $resized buffers over a limit made buf_16, $driven gates given a buf_8, $ports slice or pad outputs given a buf_16, $repeaters memory inputs given a repeater"
}

# Give each gate that drives a slow edge on a path under the setup margin a buf_8
# The kit's only XOR is xor2_1, which repair cannot size, and on the
# extracted wires repair does not buffer a net (EST-0027). The beam adder's
# worst path of run chip-route-11 (-1.515 ns) ran through two xor2_1 driving
# 88.7 and 138.5 fF, 290 and 176 um away, with 1.164 and 1.824 ns edges: 3.1
# ns of its 6.8 ns. Each logic gate or flop on such a path whose edge at a
# load passes 0.6 ns gets a buf_8 beside it that takes all of its loads.
# Buffers are sized by repair instead, and hold delay cells stay as they are.
proc buffer_slow_gates {label} {
  global setup_margin
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $previous direction] eq "output" &&
          [get_property $pin direction] eq "input" && [get_property $pin slew_max] > 0.6} {
        dict set drivers [get_full_name $previous] $previous
      }
      set previous $pin
    }
  }
  set added 0
  dict for {name pin} $drivers {
    set iterm [repairable_driver $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_* $master] || [regexp {^sg13g2_(buf|dly|IOPad|tie|lgcp|slgcp|antenna)} $master]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${label}_slow_gate_[incr added]
    puts "chip: $label, $name ($master) given a buf_8"
  }
  puts "chip: $label, $added gates on paths under the setup margin given a buf_8 for a slow edge"
}

# One round
read_corner_spefs $source
report_stage_timing ${source}_extracted
keep_routes_off_memories
start_routed_repair

# Drive the leaves whose clock pins see a slow edge with stronger buffers,
# now that the chains of the stage before are extracted
strengthen_leaf_drivers repair_$round

# Repair the nets that the constraints hold constant
# Repair leaves a constant net alone: the test_mode pad drove 21 pins
# across the die unbuffered, with a 4.056 ns edge at slow (run
# chip-route-7). The held ports are freed for a repair of slew and
# capacitance alone.
set_dont_use {sg13g2_buf_1}
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {test_mode scan_en}]

mend_limits repair_$round
buffer_slow_gates repair_$round
repair_stage extracted
end_routed_repair repair_$round
reroute_detours repair_$round
route_in_detail repair_$round 0 $route_end_iter
save_routed_chip 5_4_repair_$round
