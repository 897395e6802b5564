# Hand-off timing views read back at one corner and mode

set check_name read_back
source [file join [file dirname [file dirname [file normalize [info script]]]] flat_open.tcl]
set handoff $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
read_kit_views

if {$level eq "chip"} {

  # Read the slice's model of this mode
  set library dbf_slice_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
  set view [input_file $handoff/slice/$library.lib]
  puts "reading $view"
  run_checked "$library" {read_liberty $view}

  # Link the chip netlist on it
  # Pad ring corners, fillers and bond pads have no timing view and stay black boxes.
  set netlist [input_file $handoff/chip/dbf_chip.v]
  puts "reading $netlist"
  run_checked "link" {
    read_verilog $netlist
    link_design dbf_chip
  } {{module (bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+) not found}}
  set slices [get_cells u_slice?]
  set bound [lmap slice $slices {get_full_name [get_lib_cells -of_objects $slice]}]
  if {[llength $slices] != 4 || [lsort -unique $bound] ne "$library/dbf_slice"} {
    fail "the slices are bound to [lsort -unique $bound], not to $library/dbf_slice"
  }
  puts "read_back: linked dbf_chip, [llength [get_cells *]] instances, the four slices on $library"

  # Read the parasitics of this corner
  set spef [input_file $handoff/chip/dbf_chip_$corner_name.spef]
  puts "reading $spef"
  run_checked "parasitics" {read_spef $spef}
  report_parasitic_annotation

  # Read the mode's constraints and time the chip
  set sdc [input_file $handoff/constraints/chip_$mode.sdc]
  puts "reading $sdc"
  set ::clock_tree_built 1
  run_checked "constraints" {read_sdc $sdc}
  set_propagated_clock [all_clocks]
} elseif {$level eq "slice"} {

  # Link the slice netlist
  set netlist [input_file $handoff/slice/dbf_slice.v]
  puts "reading $netlist"
  run_checked "link" {
    read_verilog $netlist
    link_design dbf_slice
  }
  puts "read_back: linked dbf_slice, [llength [get_cells *]] instances"

  # Read the mode's constraints
  set sdc [input_file $handoff/constraints/slice_$mode.sdc]
  puts "reading $sdc"
  run_checked "constraints" {read_sdc $sdc}
} else {
  fail "HANDOFF_LEVEL must be chip or slice, not $level"
}

# Report the worst slack as read
# The slice is read without parasitics and with ideal clocks, so its figures
# only show that the constraints reach paths.
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    fail "no constrained $side path"
  }
  puts [format "read_back: %s %s at %s worst %s slack %.3f ns" $level $mode $corner_name \
    [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e9}]]
}
puts "read_back: $level views of $mode read back at $corner_name"
finish
