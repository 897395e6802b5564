# Chip clock trees

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 3_place {slow fast}
read_chip_constraints
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal [join $signal_layers -]
set pad_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]
source $::env(PROJECT_ROOT)/flow/chip/clock_procs.tcl

# Take the slices' clock pins off the tree
# The slices carry their own tree, and their pins are joined by a branch of
# their own once the spine's tree stands.
set slice_pins [lmap name [instances_of $slice_master] {[$block findInst $name] findITerm core_clk}]
foreach iterm $slice_pins {
  $iterm disconnect
}

# Take the output lanes' dividers off the tree
# A lane's registers are clocked through its divider and clock mux, which add
# about 1.5 ns to the divider's own clock. Each divider takes a branch of its
# own, so that its lane's registers can be brought to the spine's mean.
set divider_pins {}
foreach lane {0 1} {
  set divider [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] "u_spine.u_lane$lane.divided*"]
  lappend divider_pins [[$block findInst $divider] findITerm CLK]
}
foreach iterm $divider_pins {
  $iterm disconnect
}

# Clone clock inverters next to their loads
repair_clock_inverters

# Build the spine's trees
# The kit's fanout limit of 8 binds the leaves, and the root needs buffers
# along its long wires.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Drive the tree's roots from a buffer at the pad
# The pad's own output is weak and its roots stand far from it.
lassign [[[$block findInst pad_core_clk] findITerm p2c] getAvgXY] found pad_x pad_y
set feed_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu $row_height]}]
set root_loads [lmap iterm [$pad_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
insert_buffer -buffer_cell $slice_root_cell -net [$pad_net getName] \
  -load_pins [lmap iterm $root_loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
  -location [list [ord::dbu_to_microns $pad_x] [ord::dbu_to_microns $feed_y]] \
  -buffer_name core_clock_pad_buffer -net_name core_clk_tree
foreach iterm [[[[$block findInst pad_core_clk] findITerm p2c] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set pad_net [[[$iterm getInst] findITerm X] getNet]
  }
}
estimate_parasitics -placement

# Buffer the tree's far loads
set far_buffers 0
foreach net [core_clock_nets $pad_net] {
  incr far_buffers [buffer_far_loads $net far_clock_$far_buffers]
}
puts "chip: $far_buffers buffers ahead of far clock loads"
estimate_parasitics -placement

# Join a group of clock pins to the tree's root net by a branch of repeaters
# The branch runs straight from the pad's buffer to the pins' centre, with a
# repeater every branch step, and ends in a buffer that drives the pins.
proc clock_branch {name pins} {
  global pad_net branch_step slice_root_cell
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  lassign [[[$pad_net getFirstOutput] getInst] getLocation] start_x start_y
  set step [ord::microns_to_dbu $branch_step]
  set stages [expr {max(1, int(ceil(hypot($x - $start_x, $y - $start_y) / $step)))}]
  set net $pad_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slice_root_cell] ${name}_$stage]
    $buffer setLocation [expr {$start_x + ($x - $start_x) * $stage / $stages}] [expr {$start_y + ($y - $start_y) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "chip: clock branch $name, $stages buffers to [llength $pins] pins"
  return $buffer
}

set branches [dict create slice_clock [list $slice_pins [lmap name [instances_of $slice_master] {string cat $name /core_clk}]]]
foreach lane {0 1} iterm $divider_pins {
  set registers [lmap pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks tx_clk${lane}_lane]] {get_full_name $pin}]
  dict set branches lane${lane}_clock [list [list $iterm] $registers]
}
dict for {name branch} $branches {
  dict set branches $name [concat $branch [clock_branch $name [lindex $branch 0]]]
}
global_connect
detailed_placement -max_displacement {800 800}
estimate_parasitics -placement

# Balance the leaves of the spine's tree
# The tree builder puts the memories and the clock gates on a tree of their
# own, which reaches the memories early, and it balances gated against free
# branches coarsely. A chain of delay cells ahead of the sinks of each early
# leaf brings them into a band below the latest leaf. The chain drives only
# those sinks, so a leaf that also feeds a clock gate leaves the gate's branch
# as it was.
set leaves [clock_leaves]
set leaf_means [dict map {net pins} $leaves {mean [pin_arrivals $pins]}]
set latest [tcl::mathfunc::max {*}[dict values $leaf_means]]
set band_bottom [expr {$latest - $leaf_band}]

# Delay each early clock gate first, as a whole
# Delay behind a gate would leave the gate's own clock early, and its enable
# would then lose the difference.
set gated {}
dict for {net pins} $leaves {
  set gate [sink_gate [lindex $pins 0]]
  if {$gate ne ""} {
    dict lappend gated [$gate getName] {*}$pins
  }
}
set gates 0
set cells 0
dict for {gate pins} $gated {
  set count [expr {int(floor(($band_bottom + 0.05 - [mean [pin_arrivals $pins]]) / $delay_step))}]
  if {$count > 0} {
    delay_chain [get_pins $gate/CLK] $count gate_delay_$gates
    incr gates
    incr cells $count
  }
}
estimate_parasitics -placement
puts "chip: $gates early clock gates delayed by $cells cells"

# Then delay each early leaf
set leaf_means [dict map {net pins} $leaves {mean [pin_arrivals $pins]}]
foreach round {1 2} {
  set delayed 0
  set cells 0
  dict for {net leaf_mean} $leaf_means {
    if {$leaf_mean >= $band_bottom - 0.02} {
      continue
    }
    set count [expr {max(1, int(round(($band_bottom + 0.05 - $leaf_mean) / $delay_step)))}]
    delay_chain [dict get $leaves $net] $count leaf_delay_${round}_$delayed
    incr delayed
    incr cells $count
  }
  estimate_parasitics -placement
  set leaf_means [dict map {net pins} $leaves {mean [pin_arrivals $pins]}]
  puts [format "chip: round %d, %d early leaves delayed by %d cells into %.3f to %.3f ns" \
    $round $delayed $cells $band_bottom $latest]
}

# Bring the slices and the output lanes into the band
# The slices count with their internal insertion, so their pins are due that
# much earlier. The dividers are due one divider, mux and lane tree earlier
# than their lanes' registers, which the measure reads directly.
set target [expr {$latest - $leaf_band / 2}]
dict for {name branch} $branches {
  lassign $branch pins names root
  set due [expr {$name eq "slice_clock" ? $target - [slice_internal_latency slow] : $target}]
  delay_loads [list [$root findITerm A]] [list arrival_at $names] $due $name
}
report_clock_trees

detailed_placement -max_displacement {800 800}
estimate_parasitics -placement
report_stage_timing cts_tree

# Trim the leaves on the placed tree
rebalance_leaves placement leaf_trim

# Balance the output lanes
source $::env(PROJECT_ROOT)/flow/chip/lanes.tcl

# Repair setup at the slow corner, then hold at both corners
repair_stage placement
detailed_placement -max_displacement {800 800}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing and the trees
report_clock_trees
report_stage_timing cts
save_chip 4_1_cts
