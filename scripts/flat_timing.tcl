# Flat timing across both levels

set check_name flat_timing
source [file join [file dirname [info script]] flat_open.tcl]
open_flat chip

# Checks judged at each corner
set checks [dict create slow {setup hold} fast {hold}]
if {![dict exists $checks $corner]} {
  fail "flat timing is judged at the slow and fast corners, not at $corner"
}
set path_delay [dict create setup max hold min]

# Slice pins, where a path crosses between the levels
set boundary [get_pins u_slice?/*]
puts "[llength $boundary] slice pins"

foreach check [dict get $checks $corner] {
  set min_max [dict get $path_delay $check]

  # Report the worst path of every group
  puts "\n$check at $corner_name: worst path of each group"
  report_checks -path_delay $min_max -format end
  report_checks -path_delay $min_max -group_path_count 3 -fields {slew cap fanout} -digits 3

  # Report the worst paths that cross the slice boundary
  # Path ends found are only valid until the next report, so their slack is taken first.
  puts "\n$check at $corner_name: worst paths across the slice boundary"
  set crossing [find_timing_paths -path_delay $min_max -through $boundary -group_path_count 20 -endpoint_path_count 1]
  if {![llength $crossing]} {
    fail "no $check path crosses the slice boundary"
  }
  set crossing_worst [tcl::mathfunc::min {*}[lmap end $crossing {get_property $end slack}]]
  report_checks -path_delay $min_max -through $boundary -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay $min_max -through $boundary -digits 3

  # Judge the worst slack, over all paths and over those crossing the boundary
  set worst [sta::worst_slack_cmd $min_max]
  if {$worst > 1.0} {
    fail "no constrained $check path"
  }
  set total [sta::total_negative_slack_cmd $min_max]
  puts [format "%s: %s TNS %.3f ns at %s" $check_name $check [expr {$total * 1e9}] $corner_name]
  judge "$check WNS at $corner_name" [expr {$worst * 1e9}] >= 0.0
  judge "$check WNS across the slice boundary at $corner_name" [expr {$crossing_worst}] >= 0.0
}

finish
