# Spread of measured times across corners

# Each table line holds a group, a name and a time in ns.
lassign $argv check_name limit
set tables [lrange $argv 2 end]

# Stop with a failure
proc fail {message} {
  global check_name
  puts "$check_name: FAIL $message"
  exit 1
}

if {![string is double -strict $limit] || ![llength $tables]} {
  fail "usage: tclsh spread.tcl CHECK LIMIT_NS TABLE..."
}

# Read every corner's table
set times {}
set shape {}
foreach path $tables {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  puts "$check_name: reading $path"
  set counts {}
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      fail "$path line $number not understood: $line"
    }
    lassign $line group name time
    dict lappend times $group [list $time $name]
    dict incr counts $group
  }
  close $channel
  if {![dict size $counts]} {
    fail "$path holds no times"
  }

  # Require the same groups with the same number of times from every corner
  set counts [lsort -stride 2 $counts]
  if {$shape eq ""} {
    set shape $counts
  } elseif {$counts ne $shape} {
    fail "$path gives $counts, the first table $shape"
  }
}

# Judge each group's spread
set misses 0
foreach group [lsort [dict keys $times]] {
  set ordered [lsort -real -index 0 [dict get $times $group]]
  lassign [lindex $ordered 0] earliest earliest_name
  lassign [lindex $ordered end] latest latest_name
  set spread [expr {$latest - $earliest}]
  puts [format "%s: %s earliest %.3f ns at %s" $check_name $group $earliest $earliest_name]
  puts [format "%s: %s latest %.3f ns at %s" $check_name $group $latest $latest_name]
  set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s: %s %s spread %.3f ns over %d times (limit <= %s ns)" $check_name $verdict $group $spread \
    [llength $ordered] $limit]
  if {$spread > $limit} {
    incr misses
  }
}
if {$misses} {
  puts "$check_name: $misses groups missed"
  exit 1
}
