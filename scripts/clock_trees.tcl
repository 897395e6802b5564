# Clock insertion and skew across both levels

set check_name clock_trees
source [file join [file dirname [info script]] flat_open.tcl]
open_flat chip

# Measure without the OCV derates, which are a margin on paths and not a
# property of the tree
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max

# Find the dividers, the registers that start a generated clock
# A divider is the root of its divided clock's tree and no sink of its master's.
set dividers {}
foreach generated [all_clocks] {
  if {[get_property $generated is_generated]} {
    foreach pin [get_fanin -to [get_property $generated sources] -flat -startpoints_only] {
      dict set dividers [get_full_name $pin] [get_full_name $generated]
    }
  }
}

# Find the clock pins that a clock reaches, with its arrival at each from the pad
# Every register and memory of the kit takes its clock on the rising edge at
# its pin, whichever pad edge that comes from. A memory's clock pins count
# only where this clock reaches them.
proc clock_sinks {clock} {
  global dividers
  set port_times [pin_arrivals [get_property [get_clocks $clock] sources] rise max $clock clock]
  set pad_time [dict get $port_times [list $clock rise]]
  set sinks {}
  set types {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrivals [pin_arrivals $pin rise max $clock clock]
    if {![dict size $arrivals]} {
      continue
    }
    set insertion [expr {([tcl::mathfunc::max {*}[dict values $arrivals]] - $pad_time) * 1e9}]
    if {[dict exists $dividers [get_full_name $pin]]} {
      puts [format "%s divider of %s at %.3f ns, not a sink: %s" $clock [dict get $dividers [get_full_name $pin]] \
        $insertion [get_full_name $pin]]
      continue
    }
    dict set sinks [get_full_name $pin] $insertion
    dict incr types [get_property [get_cells -of_objects $pin] ref_name]
  }
  if {![dict size $sinks]} {
    fail "$clock reaches no register"
  }
  puts "$clock sinks: [dict size $sinks]"
  dict for {type count} $types {
    puts [format "  %6d %s" $count $type]
  }
  return $sinks
}

# Report the earliest and latest sinks, then judge insertion and skew
proc judge_tree {clock sinks insertion_limit skew_limit} {
  global corner_name
  set ordered [lsort -real -stride 2 -index 1 $sinks]
  puts "$clock five earliest sinks at $corner_name:"
  foreach {pin insertion} [lrange $ordered 0 9] {
    puts [format "  %7.3f ns %s" $insertion $pin]
  }
  puts "$clock five latest sinks at $corner_name:"
  foreach {pin insertion} [lrange $ordered end-9 end] {
    puts [format "  %7.3f ns %s" $insertion $pin]
  }
  set earliest [lindex $ordered 1]
  set latest [lindex $ordered end]
  judge "$clock insertion at $corner_name" $latest <= $insertion_limit
  judge "$clock skew at $corner_name" [expr {$latest - $earliest}] <= $skew_limit
}

# Core clock, from its pad to every sink of the spine and the four slices
set core_sinks [clock_sinks core_clk]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set count [llength [lsearch -all -glob [dict keys $core_sinks] $slice/*]]
  if {!$count} {
    fail "core_clk reaches no sink in $slice"
  }
  puts "core_clk sinks in $slice: $count"
}
judge_tree core_clk $core_sinks 6.0 0.8

# Lane clocks, from each pad to every flop and the memory's write port of its lane
foreach lane {0 1 2 3} {
  set lane_sinks [clock_sinks rx_clk$lane]
  set outside [lsearch -all -inline -not -glob [dict keys $lane_sinks] u_slice$lane/*]
  if {[llength $outside]} {
    fail "rx_clk$lane reaches [llength $outside] sinks outside u_slice$lane"
  }
  judge_tree rx_clk$lane $lane_sinks 3.5 0.5
}

finish
