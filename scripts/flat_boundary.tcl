# Slack at the slice boundary, flat or on the slice's views

set check_name flat_boundary
source [file join [file dirname [info script]] flat_open.tcl]
set model $::env(BOUNDARY_MODEL)
set mode $::env(BOUNDARY_MODE)
if {$mode ni {func shift}} {
  fail "BOUNDARY_MODE must be func or shift, not $mode"
}
if {$model eq "flat"} {
  open_flat chip $mode
} elseif {$model eq "views"} {
  open_views $mode
} else {
  fail "BOUNDARY_MODEL must be flat or views, not $model"
}

# Return the leaf pins on a slice pin's net inside the slice, or outside it
# Inside, only the slice's own net of the port counts, since the chip joins
# some ports of a slice on one net (the scan inputs share the lane pads).
proc net_leaves {pin side} {
  set slice [get_full_name [get_cells -of_objects $pin]]
  if {$side eq "inside"} {
    set port [get_property $pin lib_pin_name]
    set leaves {}
    foreach other [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]] {
      if {[$other is_leaf]} {
        lappend leaves $other
      }
    }
    return $leaves
  }
  set leaves {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && $other ne $pin && ![string match $slice/* [get_full_name $other]]} {
      lappend leaves $other
    }
  }
  $connected finish
  return $leaves
}

# Return the worst slack over some pins, or none
proc worst_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Measure every signal pin of the four slices
# An input's paths are those through the slice's own loads of its net, an
# output's those through the chip's loads. On a view an input is an endpoint
# of its own. Clock pins, pins held by case analysis and pins whose net has
# no other end are listed only.
set table_file $::env(CHECK_OUT)/${model}_${mode}_$corner.txt
set table [open $table_file w]
set measured 0
foreach pin [get_pins u_slice?/*] {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    set leaves [expr {$model eq "views" ? [list $pin] : [net_leaves $pin inside]}]
  } elseif {$direction eq "output"} {
    set leaves [net_leaves $pin outside]
  } else {
    fail "$name is neither an input nor an output"
  }
  set probe [expr {$model eq "views" ? $pin : [lindex $leaves 0]}]
  set kind data
  if {![llength $leaves]} {
    set kind unconnected
  } elseif {[llength [get_property $probe clocks]]} {
    set kind clock
  } elseif {[sta::pin_sim_logic_value $probe] in {0 1}} {
    set kind constant
  }
  if {$kind ne "data"} {
    puts $table "$name $direction $kind"
    continue
  }
  set setup [worst_slack $leaves slack_max]
  set hold [worst_slack $leaves slack_min]
  puts $table [format "%s %s data %s %s" $name $direction $setup $hold]
  incr measured
}
close $table
puts "$check_name: $measured data pins of the slices measured $model in $mode at $corner_name into $table_file"
finish
