# Slice views against flat timing at the boundary
# Usage: tclsh flat_compare.tcl LIMIT_NS DIRECTORY MODE CORNER...

lassign $argv limit directory mode
set corners [lrange $argv 3 end]
if {![string is double -strict $limit] || ![llength $corners]} {
  puts "flat_compare: usage: flat_compare.tcl LIMIT_NS DIRECTORY MODE CORNER..."
  exit 1
}
set failures 0
set pessimistic {}

# Report one miss
proc miss {message} {
  global failures
  puts "flat_compare: FAIL $message"
  incr failures
}

# Read one table of pins into a dict of pin to {direction kind setup hold}
proc read_table {path} {
  if {![file readable $path]} {
    miss "cannot read $path"
    return {}
  }
  set stream [open $path]
  set pins {}
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 3} {
      lappend words none none
    }
    if {[llength $words] != 5} {
      close $stream
      miss "$path: unreadable line: $line"
      return {}
    }
    dict set pins [lindex $words 0] [lrange $words 1 end]
  }
  close $stream
  return $pins
}

# Format a slack or its absence
proc shown {slack} {
  return [expr {$slack eq "none" ? "none" : [format %+.3f $slack]}]
}

foreach corner $corners {
  set flat [read_table $directory/flat_${mode}_$corner.txt]
  set views [read_table $directory/views_${mode}_$corner.txt]
  if {![dict size $flat] || ![dict size $views]} {
    miss "no tables at $corner"
    continue
  }

  # Compare the pin lists
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $views]]} {
    miss "the flat and view tables at $corner list different pins"
    continue
  }

  # Compare each pin's direction and kind
  # A pin that flat timing holds constant and the view times as data only adds
  # paths on the view, so it is listed as pessimistic and is no miss. The func
  # view keeps the scan feed-through's arc, because the chip's sign-off times
  # its shift mode on the func views too, while test_mode low holds that output
  # constant flat. Every other difference fails.
  set differing {}
  dict for {pin flat_row} $flat {
    set view_row [dict get $views $pin]
    if {[lrange $flat_row 0 1] eq [lrange $view_row 0 1]} {
      continue
    }
    lappend differing $pin
    if {[lindex $flat_row 0] eq [lindex $view_row 0] && [lindex $flat_row 1] eq "constant" && [lindex $view_row 1] eq "data"} {
      puts "flat_compare: pessimistic $pin at $corner is constant flat and timed as data on the view"
      lappend pessimistic $pin
    } else {
      miss "$pin at $corner is [lrange $flat_row 0 1] flat and [lrange $view_row 0 1] on the view"
    }
  }

  foreach check {setup hold} column {2 3} {
    foreach direction {input output} label {"into the slice" "out of the slice"} {
      set worst_flat ""
      set worst_gap ""
      set optimistic {}
      dict for {pin flat_row} $flat {
        set view_row [dict get $views $pin]
        if {[lindex $flat_row 0] ne $direction || $pin in $differing} {
          continue
        }
        set flat_slack [lindex $flat_row $column]
        set view_slack [lindex $view_row $column]
        if {$flat_slack eq "none"} {
          continue
        }
        if {$view_slack eq "none"} {
          miss "$pin at $corner has $check slack [shown $flat_slack] flat and no $check path on the view"
          continue
        }
        set gap [expr {$view_slack - $flat_slack}]
        if {$worst_flat eq "" || $flat_slack < [lindex $worst_flat 1]} {
          set worst_flat [list $pin $flat_slack $view_slack]
        }
        if {$worst_gap eq "" || $gap > [lindex $worst_gap 3]} {
          set worst_gap [list $pin $flat_slack $view_slack $gap]
        }
        if {$gap > $limit} {
          lappend optimistic [list $pin $flat_slack $view_slack $gap]
        }
      }
      if {$worst_flat eq ""} {
        puts [format "flat_compare: %-5s %-5s %-6s %-16s no path" $mode $corner $check $label]
        continue
      }
      lassign $worst_flat pin flat_slack view_slack
      puts [format "flat_compare: %-5s %-5s %-6s %-16s worst %-34s flat %s view %s" \
        $mode $corner $check $label $pin [shown $flat_slack] [shown $view_slack]]
      lassign $worst_gap pin flat_slack view_slack gap
      puts [format "flat_compare: %-5s %-5s %-6s %-16s most optimistic %-24s flat %s view %s (%+.3f)" \
        $mode $corner $check $label $pin [shown $flat_slack] [shown $view_slack] $gap]
      foreach row [lrange [lsort -real -decreasing -index 3 $optimistic] 0 9] {
        lassign $row pin flat_slack view_slack gap
        miss [format "%s %s %s at %s: view %s is %.3f ns above flat %s" $pin $mode $check $corner [shown $view_slack] $gap [shown $flat_slack]]
      }
      if {[llength $optimistic] > 10} {
        miss "[expr {[llength $optimistic] - 10}] more $check pins $label at $corner are over $limit ns optimistic"
      }
    }
  }
}

if {$failures} {
  puts "flat_compare: $failures failures"
  exit 1
}
set held [llength [lsort -unique $pessimistic]]
set held [expr {$held ? ", with $held pins that flat timing holds constant timed as data on the views" : ""}]
puts "flat_compare: the $mode views are within $limit ns of flat timing at [join $corners {, }]$held"
