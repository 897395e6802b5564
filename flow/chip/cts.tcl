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

# Clone clock gates next to their far registers
# A gate's registers farther than gate_reach (um) get a clone of the gate, in
# groups whose pins lie within gate_radius of their centre, at most
# gate_groups groups a gate.
set gate_reach 250
set gate_radius 150
set gate_groups 6
if {$gate_reach > 0} {
  puts "chip: [clone_far_gates $gate_reach $gate_radius $gate_groups] clock gate clones"
}

# Split the spine's clock pins into regional groups, each fed from the pad by a branch
# Only where the settings give groups (clock_groups).
# The tree builder roots one H-tree for all of the spine's registers at the
# centre of their outline, which spans the column and the north band: a
# delay line's read register at the column's south end was reached through
# 30 buffers by way of the north band's east half (5.18 ns before any
# balancing, run chip-route-12's placement). The clock pins on the pad's net
# (registers, clock gates, memories and clock inverters) are split into
# groups by place, each group gets a branch of repeaters that runs from the
# pad straight to its centre, and the tree builder builds a tree under each
# branch's end. The tree builder takes the branches' first repeaters as the
# sinks of a root tree of its own; once the trees stand, the repeaters move
# to the pad's buffer and that root tree goes.
set group_roots {}
if {$clock_groups > 0} {
  set group_pins {}
  set group_points {}
  foreach iterm [$pad_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend group_pins $iterm
    lappend group_points [pin_place $iterm]
  }
  set assign [kmeans_groups $group_points $clock_groups 30]
  for {set c 0} {$c < $clock_groups} {incr c} {
    set pins {}
    foreach iterm $group_pins a $assign {
      if {$a == $c} {
        lappend pins $iterm
      }
    }
    if {[llength $pins]} {
      lappend group_roots [lindex [clock_branch clock_group_$c $pins $group_step] 0]
    }
  }
}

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

# Join the clock groups' branches to the pad's buffer
# Each branch's first repeater moves from the tree builder's root tree to the
# pad's buffer, and the root tree's buffers left without loads go.
set pruned 0
foreach buffer $group_roots {
  set input [$buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect $pad_net
  while {$net ne "NULL" && $net ne $pad_net && ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr pruned
    set net $up
  }
}
puts "chip: [llength $group_roots] clock groups joined to the pad's buffer, $pruned root tree buffers removed"
estimate_parasitics -placement

# Buffer the tree's far loads
set far_buffers 0
foreach net [core_clock_nets $pad_net] {
  incr far_buffers [buffer_far_loads $net far_clock_$far_buffers]
}
puts "chip: $far_buffers buffers ahead of far clock loads"
estimate_parasitics -placement

set branches [dict create slice_clock [list $slice_pins [lmap name [instances_of $slice_master] {string cat $name /core_clk}]]]
foreach lane {0 1} iterm $divider_pins {
  set registers [lmap pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks tx_clk${lane}_lane]] {get_full_name $pin}]
  dict set branches lane${lane}_clock [list [list $iterm] $registers]
}
dict for {name branch} $branches {
  dict set branches $name [concat $branch [lindex [clock_branch $name [lindex $branch 0] $branch_step] 1]]
}

# Split the pad buffer's loads into a west and an east half
# The eight groups, the slices' branch and both lane dividers gave the pad's
# buffer 11 loads against the kit's fanout limit of 8 (run chip-route-13).
# Both halves get a buffer, so every branch keeps the same depth.
set pad_loads [lmap iterm [$pad_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $pad_loads] > 8} {
  set pad_loads [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $pad_loads]
  set half [expr {[llength $pad_loads] / 2}]
  lassign [[[$pad_net getFirstOutput] getInst] getLocation] split_x split_y
  foreach side {west east} loads [list [lrange $pad_loads 0 [expr {$half - 1}]] [lrange $pad_loads $half end]] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slice_root_cell] core_clock_${side}_buffer]
    $buffer setLocation $split_x $split_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $pad_net
    set net [odb::dbNet_create $block core_clk_$side]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "chip: the pad buffer's [llength $pad_loads] loads split between two buffers"
}
global_connect
detailed_placement -max_displacement {800 800}
estimate_parasitics -placement

# Delay each early clock group as a whole, on its branch
# The groups' branches differ in length by up to 2 mm, so whole groups come
# early. A chain of delay cells ahead of a branch's first repeater brings its
# latest leaf to the latest group's, so that the leaves below need fewer cells.
if {[llength $group_roots]} {
  estimate_parasitics -placement
  set group_leaves [clock_leaves]
  set group_latest [dict create]
  foreach root $group_roots {
    set nets [core_clock_nets [[$root findITerm X] getNet]]
    set latest 0.0
    foreach net $nets {
      if {[dict exists $group_leaves [$net getName]]} {
        set latest [expr {max($latest, [tcl::mathfunc::max {*}[pin_arrivals [dict get $group_leaves [$net getName]]]])}]
      }
    }
    dict set group_latest [$root getName] $latest
  }
  set groups_latest [tcl::mathfunc::max {*}[dict values $group_latest]]
  set group_cells 0
  foreach root $group_roots {
    set count [expr {int(floor(($groups_latest - [dict get $group_latest [$root getName]]) / $delay_step))}]
    puts [format "chip: clock group %s, latest leaf %.3f ns, %d delay cells" [$root getName] [dict get $group_latest [$root getName]] $count]
    if {$count > 0} {
      delay_chain [get_pins [$root getName]/A] $count [$root getName]_delay
      incr group_cells $count
    }
  }
  estimate_parasitics -placement
  puts "chip: $group_cells delay cells ahead of [llength $group_roots] clock groups"
}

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
