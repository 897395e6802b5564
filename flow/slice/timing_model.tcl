# Slice timing model at one corner and mode

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
set corner $::env(SLICE_CORNER)
set mode $::env(SLICE_MODE)
set source_stage $::env(SLICE_VIEW_SOURCE)
set views_dir $::env(SLICE_VIEWS)
file mkdir $views_dir

# Read this corner's cell and macro libraries alone
# With several corners loaded, every model gets the slow corner's clock-to-output.
set library_corners [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}]
lassign [dict get $library_corners $corner] cell_library sram_corner extraction_corner
read_liberty $kit_dir/lib/$cell_library.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
foreach lef $lef_files {
  read_lef $lef
}
read_db $build_dir/$source_stage.odb
set design [[ord::get_db_block] getName]

# Name the model by mode
set mode_sdcs [dict create func $func_sdc shift $::env(PROJECT_ROOT)/constraints/slice_shift.sdc]
if {![dict exists $mode_sdcs $mode]} {
  utl::error FLW 21 "mode $mode is none of [dict keys $mode_sdcs]"
}
set model_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

# Drop the input drivers, which write_timing_model would count into every arc on top of the chip's own
set stream [open [dict get $mode_sdcs $mode]]
set constraints [read $stream]
close $stream
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]

# Hold the lane clock low in shift, as the chip holds its pads
# The lane clock mux passes core_clk then, but a lane clock transition would
# still merge into the slew of the core clock tree behind the mux.
if {$mode eq "shift"} {
  append constraints "\n# Lane clock held low, as at the chip\nset_case_analysis 0 \[get_ports rx_clk\]\n"
}
set model_sdc $views_dir/$model_name.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $constraints
close $stream
puts "slice: $model_sdc has the $mode constraints without $dropped set_driving_cell command(s)"

# Propagate the clocks once the tree is built
set built [expr {[scan $source_stage %d] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_slice_constraints $model_sdc

# Keep the arc of the scan feed-through
# The chip reads this one view in both of its modes, and in shift mode its
# spine chains start at scan_through. The functional constraints hold test_mode
# low, which would leave the port constant and without an arc, so the gate's
# test_mode input is held high for the model alone.
set_case_analysis 1 [get_pins u_scan_through_gate/B]
if {$built} {
  set_propagated_clock [all_clocks]
}

# Read the sign-off extraction of the final slice at this corner, or estimate the wires from the placement
# The flow's own extraction of the final stage is nominal at every corner, and
# the chip is signed off on the corner extraction, so the models take that one.
proc read_wires {} {
  global source_stage extraction_corner
  if {[scan $source_stage %d] < 6} {
    estimate_parasitics -placement
    return
  }
  set spef $::env(SLICE_PARASITICS)/$extraction_corner.spef
  if {![file readable $spef]} {
    utl::error FLW 22 "no sign-off extraction $spef for the $source_stage slice"
  }
  utl::teeStringBegin
  read_spef $spef
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $messages line]} {
    utl::error FLW 23 "$spef: $line"
  }
  return $spef
}
set spef [read_wires]
if {$spef ne ""} {
  puts "slice: read $spef"
}

# Find the clock and data inputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
set data_ports {}
set held_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [[[ord::get_db_block] findBTerm $name] getSigType] ne "SIGNAL"} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend held_ports $name
  } else {
    lappend data_ports $name
  }
}
puts "slice: clock inputs $clock_ports, [llength $data_ports] data inputs, held by case analysis: $held_ports"

# Transitions at which the model is written
# write_timing_model takes one transition for each input, and the chip
# drives the slice's pins with 0.05 to 0.35 ns on the clocks and up to 5 ns on
# the broadcast buses. The clock arcs and checks are written at each pair of
# transitions below and joined into tables over them. Inputs held by case
# analysis keep no transition, since theirs would merge into clock slews.
set clock_slews {0.02 0.1 0.2 0.4 0.8}
set data_slews {0.02 0.25 0.5 0.75 1.5 3.0 6.0}

# Set the input transitions of one pair
proc set_slews {clock_slew data_slew} {
  global clock_ports data_ports
  set_input_transition $clock_slew [get_ports $clock_ports]
  set_input_transition $data_slew [get_ports $data_ports]
}

# Read the worst late and early slack of every data input
proc port_slacks {} {
  global data_ports
  set slacks {}
  foreach name $data_ports {
    set port [get_ports $name]
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# Find the inputs that the constraints bound with no clock latency
# The chip bounds such a pin up to the slice in the same way, so the model's
# check at the pin must be the slice's own delay and recovery, with no credit
# for the slice's clock latency that write_timing_model would give.
set bounded_ports {}
set bound_pattern {set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]}
foreach {match patterns} [regexp -all -inline $bound_pattern $constraints] {
  foreach port [get_ports $patterns] {
    lappend bounded_ports [get_full_name $port]
  }
}
puts "slice: inputs bounded with no clock latency: [expr {[llength $bounded_ports] ? $bounded_ports : "none"}]"

# Return the longest delay and check behind an input bounded with no clock latency
proc bounded_delay {name} {
  set longest ""
  foreach end [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {![$end is_path_delay]} {
      utl::error FLW 28 "$name reaches [get_full_name [$end pin]] outside its bound"
    }
    set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival] + [$end margin]}]
    if {$longest eq "" || $delay > $longest} {
      set longest $delay
    }
  }
  if {$longest eq ""} {
    utl::error FLW 29 "$name reaches no register"
  }
  return [sta::time_sta_ui $longest]
}

# Write a model at every pair of transitions, then read the slacks without the derates
# write_timing_model leaves set_timing_derate out, yet a session's first model
# takes clock latencies 50 ps longer when a slack query came before it. The
# models are therefore all written before any slack is read.
set derate_commands [regexp -all -inline -line {^\s*set_timing_derate\s.*$} $constraints]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sweep_dir $views_dir/$model_name.sweep
file delete -force $sweep_dir
file mkdir $sweep_dir
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_slews $clock_slew $data_slew
    write_timing_model -library_name $model_name -cell_name $design $sweep_dir/${clock_slew}_$data_slew.lib
  }
}
puts "slice: wrote [expr {[llength $clock_slews] * [llength $data_slews]}] models in $sweep_dir"

# Leave the paths into outputs out of the slack readings
# The derate share below belongs to an input's register checks. An input with
# a combinational arc (rx_data[2] to scan_through) would otherwise take its
# slack from the path to the output, timed from rx_clk to core_clk, and its
# checks would miss the derates of the capture path (0.12 ns at slow).
set_false_path -to [all_outputs]
set underated {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_slews $clock_slew $data_slew
    dict set underated $clock_slew $data_slew [port_slacks]
  }
}

# Read the same slacks with the constraints' derates, and the delay behind each bounded input
# The chip derates the model's delay arcs as it does its own cells, but not
# its setup and hold checks, which would then miss the variation of the
# slice's own input paths and clocks. Each check is moved by the difference
# that the derates make to its input's slack.
foreach command $derate_commands {
  eval $command
}
puts "slice: derates [join [lmap command $derate_commands {string trim $command}] {, }]"
set derated {}
set bounded {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_slews $clock_slew $data_slew
    dict set derated $clock_slew $data_slew [port_slacks]
    foreach name $bounded_ports {
      dict set bounded $clock_slew $data_slew $name [bounded_delay $name]
    }
  }
}

# Find the loads of each output's tables in the first model
source $::env(PROJECT_ROOT)/flow/slice/join_models.tcl
lassign [read_model $sweep_dir/[lindex $clock_slews 0]_[lindex $data_slews 0].lib] frame tables
set output_loads {}
foreach table $tables {
  if {[dict get $table timing_type] in {rising_edge falling_edge "" combinational} && [dict get $table template] ne "scalar"} {
    dict set output_loads [dict get $table pin] [split [dict get $table index] ,]
  }
}

# Find the driver of each output
set output_drivers {}
dict for {name loads} $output_loads {
  set port_pin [sta::get_port_pin [get_ports $name]]
  set drivers {}
  set connected [$port_pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $port_pin && [get_property $other direction] eq "output"} {
      lappend drivers $other
    }
  }
  $connected finish
  if {[llength $drivers] != 1} {
    utl::error FLW 27 "$name has [llength $drivers] drivers inside the slice, not one"
  }
  dict set output_drivers $name [list $port_pin [lindex $drivers 0]]
}

# Return the late arrival and transition of a pin's rising and falling edges
proc edge_times {pin name} {
  set times {}
  foreach transition {rise fall} {
    foreach property [list arrival_max_$transition slew_max_$transition] {
      set time [get_property $pin $property]
      if {![string is double -strict $time] || abs($time) > 1e6} {
        utl::error FLW 32 "$name has no $transition arrival at [get_full_name $pin]"
      }
      lappend times $time
    }
  }
  return $times
}

# Measure each output at its pin against the driver that the model times, at every load of its tables
# write_timing_model times an output only up to its driver, loaded with the
# table's capacitance lumped, and gives the driver's net as the pin's
# capacitance, so the wire's resistance is lost. The scan feed-through's buffer
# drives about 1 mm of wire from beside the lane pins to the inner edge, which
# the chip would time 50 ps early for setup and 40 ps late for hold. With each
# load of the tables outside the pin, the pin is read on the extracted wires
# and the driver with the load lumped, and the join adds the difference. The
# derates stay off, since the chip derates the model's arcs, and the input
# transitions move the difference by less than 1 ps. A load set after the
# parasitics is timed without them until they are read again.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_slews 0.1 0.5
set output_wires {}
set positions [llength [lindex [dict values $output_loads] 0]]
for {set position 0} {$position < $positions} {incr position} {
  dict for {name loads} $output_loads {
    if {[llength $loads] != $positions} {
      utl::error FLW 25 "$name has [llength $loads] loads in its tables, not $positions"
    }
    set_load [lindex $loads $position] [get_ports $name]
  }
  read_wires
  set at_pin {}
  dict for {name ends} $output_drivers {
    lassign $ends port_pin driver
    get_property $port_pin slack_max
    dict set at_pin $name [edge_times $port_pin $name]
  }
  dict for {name ends} $output_drivers {
    lassign $ends port_pin driver
    sta::set_pi_model [get_full_name $driver] [lindex [dict get $output_loads $name] $position] 0.0 0.0
    sta::set_elmore [get_full_name $driver] $name 0.0
  }
  dict for {name ends} $output_drivers {
    lassign $ends port_pin driver
    get_property $port_pin slack_max
    lassign [dict get $at_pin $name] pin_rise pin_rise_slew pin_fall pin_fall_slew
    lassign [edge_times $driver $name] rise rise_slew fall fall_slew
    set wire [expr {[dict exists $output_wires $name] ? [dict get $output_wires $name] : {}}]
    dict lappend wire rise [list [format %.6f [expr {$pin_rise - $rise}]] [format %.6f [expr {$pin_rise_slew - $rise_slew}]]]
    dict lappend wire fall [list [format %.6f [expr {$pin_fall - $fall}]] [format %.6f [expr {$pin_fall_slew - $fall_slew}]]]
    dict set output_wires $name $wire
  }
}
dict for {name loads} $output_loads {
  dict set output_wires $name loads [join $loads ,]
}
set largest [lindex [lsort -real -decreasing -index 1 [lmap name [dict keys $output_wires] {
  list $name [lindex [dict get $output_wires $name rise] 0 0]
}]] 0]
puts [format "slice: %d outputs measured at their pins at %d loads, the largest change %s with %+.4f ns at the first load" \
  [dict size $output_wires] $positions {*}$largest]

# Keep what the join needs beside the sweep, then join the models
# The sweep stays behind when the join stops, and join_models.tcl can then be
# run on it alone.
set stream [open $sweep_dir/checks.tcl w]
foreach name {clock_slews data_slews bounded_ports underated derated bounded output_wires} {
  puts $stream [list set $name [set $name]]
}
close $stream
if {[catch {join_models $sweep_dir} result]} {
  utl::error FLW 24 "$model_name: $result"
}
lassign $result model number load_indexes
file delete -force $sweep_dir

# Declare the supply pins as such
# The model lists VDD and VSS as plain inputs, which the chip would take for signals.
regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set supply [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($supply, $level);\n"
  set pattern [format {pin\("%s"\) \{[^\}]*\}} $supply]
  set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
  if {[regsub $pattern $model $pg_pin model] != 1} {
    utl::error FLW 20 "$model_name has no pin $supply"
  }
}
regsub {nom_voltage[^\n]*\n} $model "&$voltage_maps" model

# Write the model
set lib_file $views_dir/$model_name.lib
set stream [open $lib_file w]
puts $stream $model
close $stream
puts "slice: wrote $lib_file from $source_stage with $cell_library and ${sram_master}_$sram_corner, $number tables over [llength $clock_slews] clock and [llength $data_slews] data transitions and $load_indexes load indexes"
