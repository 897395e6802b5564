# Chip useful skew on the routed wires
# The tree stages balance every leaf into one band, which leaves the tracker's
# step paths with no help from the clock: the capture registers behind the
# beams' output gates saw the edge 0.274 ns before the head registers that
# launch the step (run chip-route-16, -0.353 ns). The capture registers have
# several nanoseconds to spare on the paths that they start. This stage gives
# each register that still misses setup after the repair stage a chain of
# delay cells ahead of its clock pin, as long as the paths that it starts,
# its hold checks at slow and fast and the tree's latest sink allow, then
# routes the chains. The hold stage after it repairs shift hold on the
# delayed registers' scan inputs.
#
# No stage after the eco stage repairs antennas. In run chip-route-17 a mend
# that routed the nets of the router's violations again, called after this
# stage's first antenna round with seven nets left over delay lines 5 and 7,
# stopped the stage with a segmentation fault in the global router's
# incremental update (TritonRoute::updateDirtyPAData): it remade the nets
# after a detailed route of the same session. The antenna rounds without it
# ran to the router's limit for an hour each in run chip-route-16.

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
if {[info exists ::env(CHIP_EXTRACT)]} {
  open_chip $::env(CHIP_EXTRACT)
  extract_corners $::env(CHIP_EXTRACT)
  exit
}
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/chip/detours.tcl
open_chip 5_4_repair {slow fast}
read_chip_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]
read_corner_spefs 5_4_repair

# The output lanes are timed apart, as in the repair stage
set_false_path -to [get_ports {tx_data* tx_frame*}]
set_false_path -hold -to [get_clocks {tx_clk0_lane tx_clk1_lane}]
report_stage_timing skew_before

# Worst slack of the checks at a register's inputs, or of the paths it starts
proc register_slack {cell direction delay corner} {
  set paths [find_timing_paths -$direction $cell -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Find the registers that miss setup
# Only the spine's standard-cell registers on core_clk can be delayed; memories,
# slices and ports cannot.
set skew_cells_max 8

# Keep the tree's skew under 0.75 ns, inside its limit of 0.8 ns
# A delayed register may pass the latest sink by what the spread of the
# spine's sinks leaves of that. Arrivals here carry the late OCV derate, so
# 0.75 ns here is about 0.71 ns without it. The output lanes' dividers start
# clocks of their own.
set arrivals [pin_arrivals [concat {*}[dict values [clock_leaves]]]]
set latest [expr {max([tcl::mathfunc::max {*}$arrivals], [tcl::mathfunc::min {*}$arrivals] + 0.75)}]
puts [format "chip: spine clock sinks %.3f to %.3f ns at slow, delayed registers up to %.3f ns" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $latest]
set misses {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  lappend misses [get_property $path endpoint] [get_property $path slack]
}
set registers [dict create]
foreach {endpoint slack} $misses {
  set cell [get_cells -of_objects $endpoint]
  set name [get_full_name $cell]
  if {![string match sg13g2_*df* [get_property $cell ref_name]] || [dict exists $registers $name]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  if {[lsearch -exact [lmap clock [get_property $clock_pin clocks] {get_name $clock}] core_clk] < 0} {
    continue
  }

  # Count the cells that the miss needs and that the register's other checks allow
  # A delay cell is taken as half as long at fast as at slow.
  set need [expr {int(ceil(($setup_margin - $slack) / $delay_step))}]
  set room [expr {min([register_slack $cell from max slow] - $setup_margin,
    [register_slack $cell to min slow] - $hold_margin,
    2.0 * ([register_slack $cell to min fast] - $hold_margin),
    $latest - [get_property $clock_pin arrival_max_rise])}]
  set count [expr {min($need, int(floor($room / $delay_step)), $skew_cells_max)}]
  if {$count < 1} {
    puts [format "chip: %s misses by %.3f ns, no room (%.3f ns)" $name $slack $room]
    continue
  }
  dict set registers $name [list $clock_pin $count]
}
puts "chip: [dict size $registers] registers to delay"

# Start the change with the incremental router
keep_routes_off_memories
start_routed_repair

# Put one chain ahead of the registers of one leaf that need the same count
set groups [dict create]
dict for {name entry} $registers {
  lassign $entry clock_pin count
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  dict lappend groups [list [$net getName] $count] $clock_pin
}
set chains [dict create]
set index 0
dict for {key pins} $groups {
  set count [lindex $key 1]
  set label skew_chain_[incr index]
  delay_chain $pins $count $label

  # Note the chain's cells from its registers up, since insert_buffer adds a number to each name
  set cells {}
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  while {[llength $cells] < $count} {
    set inst [[$net getFirstOutput] getInst]
    lappend cells [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  dict set chains $label [list $pins $cells]
}

# Take cells off a chain while any of its registers breaks a limit
proc trim_chains {} {
  global chains setup_margin hold_margin latest
  set removed 0
  dict for {label entry} $chains {
    lassign $entry pins cells
    while {[llength $cells]} {
      set worst 1e9
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set worst [expr {min($worst,
          [register_slack $cell from max slow] - $setup_margin,
          [register_slack $cell to min slow] - $hold_margin,
          [register_slack $cell to min fast] - $hold_margin,
          $latest - [get_property $pin arrival_max_rise])}]
      }
      if {$worst >= 0.0} {
        break
      }
      remove_delay_cells [list [lindex $cells 0]]
      set cells [lrange $cells 1 end]
      incr removed
    }
    dict set chains $label [list $pins $cells]
  }
  set left [tcl::mathop::+ 0 {*}[lmap entry [dict values $chains] {llength [lindex $entry 1]}]]
  puts "chip: $left delay cells in [dict size $chains] chains, $removed taken off"
}
trim_chains
report_stage_timing skew_estimated

# Route the chains and time them on their extraction
# Legalization sets a chain's cells apart: in a trial on an earlier round's
# database, five cells timed at 0.43 ns with no wire took 0.70 ns once routed.
end_routed_repair skew
route_in_detail skew 0 $route_end_iter
save_routed_chip 5_4_skew_routed
set ::env(CHIP_EXTRACT) 5_4_skew_routed
exec openroad -no_init -exit -threads [ord::thread_count] -log $build_dir/logs/extract_5_4_skew_routed.log \
  $::env(PROJECT_ROOT)/flow/chip/skew.tcl >@ stdout 2>@ stderr
read_corner_spefs 5_4_skew_routed
report_stage_timing skew_routed

# Take off the cells that the routes made too many
keep_routes_off_memories
start_routed_repair
trim_chains
end_routed_repair skew_trim
route_in_detail skew_trim 0 $route_end_iter
save_routed_chip 5_4_skew

# Extract the wires for the hold stage
set ::env(CHIP_EXTRACT) 5_4_skew
exec openroad -no_init -exit -threads [ord::thread_count] -log $build_dir/logs/extract_5_4_skew.log \
  $::env(PROJECT_ROOT)/flow/chip/skew.tcl >@ stdout 2>@ stderr
unset ::env(CHIP_EXTRACT)
