# Lane capture skew at one corner

set check_name capture_skew
source [file join [file dirname [info script]] flat_open.tcl]
open_flat none

# Time each lane from its pads
# Every input pad sees a 0.5 ns transition, and data leaves its pad at the lane
# clock's edge, so an arrival is the delay from the pad.
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 21.7014 [get_ports "rx_clk\[$lane\]"]
  set lane_inputs [get_ports "rx_data$lane\[*\] rx_frame\[$lane\]"]
  set_input_delay -clock rx_clk$lane 0.0 $lane_inputs
  set_input_delay -clock rx_clk$lane -clock_fall 0.0 -add_delay $lane_inputs
}
set_input_transition 0.5 [all_inputs]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Write one line for every bit, edge and transition of each lane
set table_dir $::env(CHECK_OUT)
file mkdir $table_dir
set table [open $table_dir/$corner_name.txt w]
foreach lane {0 1 2 3} {
  set clock rx_clk$lane

  # Find the capture flops, the registers that a lane pin reaches first
  set captures {}
  foreach port [get_ports "rx_data$lane\[*\] rx_frame\[$lane\]"] {
    set flops {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend flops $pin
      }
    }
    if {[llength $flops] != 2} {
      fail "[get_full_name $port] reaches [llength $flops] capture flops, not two"
    }
    foreach flop $flops {
      lappend captures [get_full_name $port] $flop
    }
  }
  puts "lane $lane: [expr {[llength $captures] / 2}] capture flops"
  if {[llength $captures] != 36} {
    fail "lane $lane has [expr {[llength $captures] / 2}] capture flops, not 18"
  }

  # Take data minus clock arrival for both data transitions at each flop
  set skews {}
  foreach {port data_pin} $captures {
    set flop [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock"]
    set clock_arrivals [pin_arrivals $clock_pin rise max $clock clock]
    if {[dict size $clock_arrivals] != 1} {
      fail "[get_full_name $clock_pin] has [dict size $clock_arrivals] edges of $clock, not one"
    }
    lassign [dict keys $clock_arrivals] key
    set edge [lindex $key 1]
    set clock_time [dict get $clock_arrivals $key]
    foreach transition {rise fall} {
      set data_arrivals [pin_arrivals $data_pin $transition max $clock data]
      if {![dict exists $data_arrivals [list $clock rise]]} {
        fail "no $transition arrival from $port at [get_full_name $data_pin]"
      }
      set skew [expr {([dict get $data_arrivals [list $clock rise]] - $clock_time) * 1e9}]
      set name "$port,[get_full_name $flop],$edge-edge,data-$transition,$corner_name"
      puts $table [format "lane%d %s %.4f" $lane $name $skew]
      lappend skews $skew
    }
  }
  puts [format "lane %d at %s: data minus clock from %.3f to %.3f ns, spread %.3f ns" $lane $corner_name \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
    [expr {[tcl::mathfunc::max {*}$skews] - [tcl::mathfunc::min {*}$skews]}]]
}
close $table
puts "$check_name: wrote $table_dir/$corner_name.txt"
