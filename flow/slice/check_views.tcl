# Slice view check

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
set views_dir $::env(SLICE_VIEWS)
set corner_conditions [dict create slow {1.08 125} typ {1.20 25} fast {1.32 -40}]
set failures 0

# Record one result
proc judge {ok what} {
  global failures
  if {$ok} {
    puts "check: pass  $what"
  } else {
    puts "check: FAIL  $what"
    incr failures
  }
}

# Name the offending items of a result, at most six
proc listed {label names} {
  if {![llength $names]} {
    return ""
  }
  set count [llength $names]
  if {$count > 6} {
    set names [concat [lrange $names 0 5] ...]
  }
  return " ($count $label: $names)"
}

# Read the outline and ports of the slice
foreach lef $lef_files {
  read_lef $lef
}
read_db $build_dir/$::env(SLICE_VIEW_SOURCE).odb
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
set die_size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] [$bterm getSigType]
  } else {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
}
puts "check: $design from $::env(SLICE_VIEW_SOURCE), die $die_size um, [dict size $ports] signal ports, supplies [dict keys $supplies]"

# Read the abstract's size, pins and obstructions
set lef_file $views_dir/$design.lef
puts "check: reading $lef_file"
set stream [open $lef_file]
set size {}
set pins {}
set obstruction_layers {}
set section ""
set pin ""
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "SIZE"} {
    set size [list [lindex $words 1] [lindex $words 3]]
  } elseif {$keyword eq "PIN"} {
    set section pin
    set pin [lindex $words 1]
    dict set pins $pin {DIRECTION {} USE {} LAYER {} RECT 0 ANTENNA 0}
  } elseif {$keyword eq "OBS"} {
    set section obstruction
  } elseif {$keyword eq "END" && (($section eq "pin" && [lindex $words 1] eq $pin) || $section eq "obstruction")} {
    set section ""
  } elseif {$section eq "pin" && $keyword in {DIRECTION USE}} {
    dict set pins $pin $keyword [lindex $words 1]
  } elseif {$section eq "pin" && $keyword eq "LAYER"} {
    dict set pins $pin LAYER [lsort -unique [concat [dict get $pins $pin LAYER] [lindex $words 1]]]
  } elseif {$section eq "pin" && $keyword eq "RECT"} {
    dict set pins $pin RECT [expr {[dict get $pins $pin RECT] + 1}]
  } elseif {$section eq "pin" && [string match ANTENNA*AREA $keyword]} {
    dict set pins $pin ANTENNA [expr {[dict get $pins $pin ANTENNA] + 1}]
  } elseif {$section eq "obstruction" && $keyword eq "LAYER"} {
    lappend obstruction_layers [lindex $words 1]
  }
}
close $stream

# Check the abstract
judge [expr {[llength $size] == 2 && abs([lindex $size 0] - [lindex $die_size 0]) < 0.001 && abs([lindex $size 1] - [lindex $die_size 1]) < 0.001}] \
  "LEF SIZE [join $size { BY }] equals the die [join $die_size { x }] um"
set missing {}
set wrong {}
set without_shape {}
set without_antenna {}
dict for {port direction} $ports {
  if {![dict exists $pins $port]} {
    lappend missing $port
    continue
  }
  if {[dict get $pins $port DIRECTION] ne $direction} {
    lappend wrong "$port [dict get $pins $port DIRECTION]"
  }
  if {[dict get $pins $port RECT] == 0} {
    lappend without_shape $port
  }
  if {[dict get $pins $port ANTENNA] == 0} {
    lappend without_antenna $port
  }
}
judge [expr {[llength $missing] == 0}] "LEF has a pin for each of the [dict size $ports] ports[listed missing $missing]"
judge [expr {[llength $wrong] == 0}] "LEF pins have the ports' directions[listed differ $wrong]"
judge [expr {[llength $without_shape] == 0}] "LEF pins have shapes[listed without $without_shape]"
judge [expr {[llength $without_antenna] == 0}] "LEF pins have antenna areas[listed without $without_antenna]"
set extra {}
foreach pin [dict keys $pins] {
  if {![dict exists $ports $pin] && ![dict exists $supplies $pin]} {
    lappend extra $pin
  }
}
judge [expr {[llength $extra] == 0}] "LEF has no pin that is not a port[listed extra $extra]"
dict for {supply type} $supplies {
  set use [expr {[dict exists $pins $supply] ? [dict get $pins $supply USE] : "missing"}]
  set layers [expr {[dict exists $pins $supply] ? [dict get $pins $supply LAYER] : {}}]
  set shapes [expr {[dict exists $pins $supply] ? [dict get $pins $supply RECT] : 0}]
  judge [expr {$use eq $type && $layers eq $strap_layer && $shapes > 0}] \
    "LEF supply pin $supply is USE $use with $shapes shapes on $layers (want $type on $strap_layer)"
}
judge [expr {$obstruction_layers eq $track_layers}] "LEF obstructions on $obstruction_layers (want $track_layers)"

# Check each mode's timing model at each corner
# The models of both modes name their cell dbf_slice, and OpenSTA compares the
# arcs of every library read with those of the first. The modes differ there
# by design, so those warnings are suppressed, and each model is read by its
# own library name.
suppress_message STA 1111
set clock_to_output {}
foreach mode {func shift} {
  dict for {corner conditions} $corner_conditions {
    set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
    set lib_file $views_dir/$model.lib
    puts "check: reading $lib_file"
    if {![file readable $lib_file]} {
      judge 0 "$mode model at $corner can be read"
      continue
    }
    set stream [open $lib_file]
    set text [read $stream]
    close $stream

    # Name and conditions
    set library ""
    set voltage ""
    set temperature ""
    regexp {library\s*\(\s*(\w+)\s*\)} $text -> library
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
    lassign $conditions want_voltage want_temperature
    judge [expr {$library eq $model}] "$mode $corner model is library $library"
    judge [expr {$voltage ne "" && $temperature ne "" && $voltage == $want_voltage && $temperature == $want_temperature}] \
      "$mode $corner model at $voltage V and $temperature C (want $want_voltage V, $want_temperature C)"
    if {$library ne $model} {
      continue
    }

    # Largest clock-to-output at the smallest load and clock transition
    set delays [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*(?:index_2\([^)]*\);\s*)?values\("([0-9.]+)} $text]
    set delays [lmap {match delay} $delays {set delay}]
    set worst [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : 0.0}]
    dict set clock_to_output $mode $corner $worst
    puts "check: $mode $corner model clock-to-output up to $worst ns at the smallest load and clock transition"

    # Ports and directions
    read_liberty $lib_file
    set missing {}
    set wrong {}
    dict for {port direction} $ports {
      set lib_pin [get_lib_pins -quiet $library/$design/$port]
      if {$lib_pin eq ""} {
        lappend missing $port
      } elseif {[get_property $lib_pin direction] ne [string tolower $direction]} {
        lappend wrong "$port [get_property $lib_pin direction]"
      }
    }
    set extra {}
    foreach lib_pin [get_lib_pins $library/$design/*] {
      if {![$lib_pin is_bus] && ![dict exists $ports [get_name $lib_pin]]} {
        lappend extra [get_name $lib_pin]
      }
    }
    judge [expr {[llength $missing] == 0}] "$mode $corner model has each of the [dict size $ports] ports[listed missing $missing]"
    judge [expr {[llength $wrong] == 0}] "$mode $corner model has the ports' directions[listed differ $wrong]"
    judge [expr {[llength $extra] == 0}] "$mode $corner model has no pin that is not a port[listed extra $extra]"
    dict for {supply type} $supplies {
      set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
      set pattern [format {pg_pin\("%s"\) \{[^\}]*pg_type : %s;} $supply $pg_type]
      judge [regexp $pattern $text] "$mode $corner model has $supply as a $pg_type pin"
    }

    # Find an arc into every output
    # An output that the mode's case analysis leaves constant loses its arc,
    # and the chip then leaves its paths untimed. The scan feed-through is held
    # open for the model in both modes.
    set driven {}
    foreach arc_set [[get_lib_cells $library/$design] timing_arc_sets] {
      set to [$arc_set to]
      if {$to ne "NULL"} {
        dict set driven [get_name $to] 1
      }
    }
    set without_arc {}
    dict for {port direction} $ports {
      if {$direction eq "OUTPUT" && ![dict exists $driven $port]} {
        lappend without_arc $port
      }
    }
    judge [expr {[llength $without_arc] == 0}] "$mode $corner model has an arc into every output[listed without $without_arc]"
  }
}

# Check that each model was timed at its own corner
foreach mode {func shift} {
  set delays [lmap corner {slow typ fast} {
    expr {[dict exists $clock_to_output $mode $corner] ? [dict get $clock_to_output $mode $corner] : 0.0}
  }]
  lassign $delays slow typ fast
  judge [expr {$slow > $typ && $typ > $fast && $fast > 0}] "$mode clock-to-output falls from slow to fast ([join $delays {, }] ns)"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: slice views pass"
