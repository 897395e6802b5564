# Output lane arrivals at the pins at one corner

set check_name output_lane_skew
source [file join [file dirname [info script]] flat_open.tcl]
open_flat chip

# Measure without the OCV derates, which are a margin on paths and not a
# property of the lane's match
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max

# Write one line for every pin and transition of each lane
# Lane data leaves on the rising edge of the divided clock, at which the
# forwarded tx_clk falls, so tx_clk counts by its falling edge. The forwarded
# clock starts at its pin, where the timer sees only its clock arrival. Each
# arrival is taken from the core_clk edge at the pad that starts the word and
# written relative to the lane's tx_clk at the same corner, since the receiver
# samples the lane on tx_clk and every pin moves with the corner.
set table_dir $::env(CHECK_OUT)
file mkdir $table_dir
set table [open $table_dir/$corner_name.txt w]
foreach lane {0 1} {
  set pins [list "tx_clk\[$lane\]" tx_clk$lane fall fall clock]
  foreach port [get_ports "tx_frame\[$lane\] tx_data$lane\[*\]"] {
    foreach transition {rise fall} {
      lappend pins [get_full_name $port] tx_clk${lane}_lane rise $transition data
    }
  }
  if {[llength $pins] != 5 * 27} {
    fail "lane $lane has [expr {[llength $pins] / 5}] pin transitions, not 27"
  }

  set arrivals {}
  foreach {port clock edge transition kind} $pins {
    set times [pin_arrivals [sta::get_port_pin [get_ports $port]] $transition max $clock $kind]
    if {![dict exists $times [list $clock $edge]]} {
      fail "no $transition arrival at $port from the $edge edge of $clock"
    }
    lappend arrivals "$port,$transition,$corner_name" [expr {[dict get $times [list $clock $edge]] * 1e9}]
  }
  set clock_arrival [lindex $arrivals 1]
  set relative {}
  foreach {name arrival} $arrivals {
    puts $table [format "lane%d %s %.4f" $lane $name [expr {$arrival - $clock_arrival}]]
    lappend relative [expr {$arrival - $clock_arrival}]
  }
  puts [format "lane %d at %s: tx_clk falls %.3f ns after the core_clk edge, pins from %.3f to %.3f ns after it" \
    $lane $corner_name $clock_arrival [tcl::mathfunc::min {*}$relative] [tcl::mathfunc::max {*}$relative]]
}
close $table
puts "$check_name: wrote $table_dir/$corner_name.txt"
