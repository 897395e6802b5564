# Slice timing model join

# Return the derates' share of an input's check, late for setup and early for hold
proc derate_share {port side clock_slew data_slew} {
  global derated underated
  set index [expr {$side eq "max" ? 0 : 1}]
  if {![dict exists $derated $clock_slew $data_slew $port]} {
    return 0.0
  }
  set with [lindex [dict get $derated $clock_slew $data_slew $port] $index]
  set without [lindex [dict get $underated $clock_slew $data_slew $port] $index]
  if {![string is double -strict $with] || ![string is double -strict $without]} {
    return 0.0
  }
  return [expr {max(0.0, $without - $with)}]
}

# Split a model into its frame and its tables
# Each table gets a line "@table N" in the frame and a dict with its pin,
# timing group, timing type, name, template, index and values. The model's
# own lookup table templates are left out of the frame.
proc read_model {lib_file} {
  set stream [open $lib_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set frame {}
  set tables {}
  set pin ""
  set timing_type ""
  set group 0
  set table {}
  set in_template 0
  foreach line $lines {
    if {$in_template} {
      set in_template [expr {![regexp {^\s*\}\s*$} $line]}]
      continue
    }
    if {[dict size $table]} {
      if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
        dict set table index [string map {" " ""} $index]
      } elseif {[regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
        dict set table values [split [string map {" " ""} $values] ,]
      } elseif {[regexp {^\s*\}\s*$} $line]} {
        lappend frame "@table [llength $tables] [dict get $table indent]"
        lappend tables $table
        set table {}
      } else {
        error "$lib_file: unexpected line in a table: $line"
      }
      continue
    }
    if {[regexp {^\s*lu_table_template\(\w+\)\s*\{\s*$} $line]} {
      if {"@templates" ni $frame} {
        lappend frame "@templates"
      }
      set in_template 1
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set timing_type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set timing_type ""
      incr group
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    } elseif {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\) \{\s*$} \
      $line -> indent name template]} {
      set table [dict create pin $pin group $group timing_type $timing_type name $name template $template indent $indent \
        index {} values {}]
      continue
    }
    lappend frame $line
  }
  if {[dict size $table] || $in_template} {
    error "$lib_file ends inside a table"
  }
  if {"@templates" ni $frame} {
    error "$lib_file has no lookup table template"
  }
  return [list $frame $tables]
}

# Format a list of numbers for Liberty
proc number_list {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# Take one table's values across the sweep
proc swept_values {number clock_slew data_slew} {
  global swept
  return [dict get [lindex [dict get $swept $clock_slew $data_slew] $number] values]
}

# Take an arc's values at each transition of its own input, the largest or smallest over the other input's
# A data input's transition can reach a clock pin through slew merging at a
# gate of the clock tree. The spread must stay within the 50 ps by which the
# views may differ from flat timing.
proc arc_rows {number label pick input} {
  global clock_slews data_slews
  set rows {}
  foreach own [expr {$input eq "clock" ? $clock_slews : $data_slews}] {
    set columns {}
    foreach other [expr {$input eq "clock" ? $data_slews : $clock_slews}] {
      set pair [expr {$input eq "clock" ? [list $own $other] : [list $other $own]}]
      lappend columns [swept_values $number {*}$pair]
    }
    set values {}
    for {set position 0} {$position < [llength [lindex $columns 0]]} {incr position} {
      set across [lmap column $columns {lindex $column $position}]
      if {[tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across] > 0.05} {
        error "$label moves by more than 50 ps with the transition of the other inputs"
      }
      lappend values [tcl::mathfunc::$pick {*}$across]
    }
    lappend rows $values
  }
  return $rows
}

# Move one of an output's delay or transition tables from its driver to the pin, at each load
proc with_output_wire {pin name loads rows} {
  global output_wires
  if {![dict exists $output_wires $pin loads]} {
    error "$pin was not measured at its pin"
  }
  if {[dict get $output_wires $pin loads] ne $loads} {
    error "$pin $name has loads $loads, but was measured at [dict get $output_wires $pin loads]"
  }
  set transition [expr {$name in {cell_rise rise_transition} ? "rise" : "fall"}]
  set column [expr {$name in {cell_rise cell_fall} ? 0 : 1}]
  set adds [lmap measured [dict get $output_wires $pin $transition] {lindex $measured $column}]
  return [lmap row $rows {lmap value $row add $adds {expr {$value + $add}}}]
}

# Write one table over the transitions
proc table_text {indent name template indexes rows} {
  set lines [list "${indent}${name}($template) \{"]
  set number 1
  foreach index $indexes {
    lappend lines "${indent}  index_$number\(\"[number_list $index]\");"
    incr number
  }
  set rows [lmap row $rows {string cat \" [number_list $row] \"}]
  lappend lines "${indent}  values([join $rows ", \\\n${indent}    "]);" "${indent}\}"
  return [join $lines "\n"]
}

# Return the template of a delay table over one input's transitions and its own loads
# write_timing_model gives each output its own load index, which follows the
# drive of the port's last cell (the scan feed-through's buffer takes eight
# times the load of the flop outputs), so every load index gets its own pair
# of templates.
proc delay_template {kind load_index} {
  global templates clock_slews data_slews
  set loads [split $load_index ,]
  set slews [expr {$kind eq "delay" ? $clock_slews : $data_slews}]
  set number [expr {[lsearch -exact [dict get $templates loads] $load_index] + 1}]
  if {!$number} {
    dict lappend templates loads $load_index
    set number [llength [dict get $templates loads]]
  }
  set name slice_${kind}_$number
  if {![dict exists $templates text $name]} {
    dict set templates text $name [list \
      "  lu_table_template($name) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[number_list $slews]\");" \
      "    index_2(\"[number_list $loads]\");" \
      "  \}"]
  }
  return [list $name [list $slews $loads]]
}

# Join the models of a sweep into one model over the transitions
# Delay arcs from a clock and the clock tree latencies are tables over the
# clock's transition, delay arcs from a data input over the data transition,
# and setup and hold checks over both.
proc join_models {sweep_dir} {
  global clock_slews data_slews bounded_ports bounded swept templates output_wires

  # Read every model of the sweep and check that they hold the same arcs and loads
  lassign [read_model $sweep_dir/[lindex $clock_slews 0]_[lindex $data_slews 0].lib] frame base_tables
  set swept {}
  foreach clock_slew $clock_slews {
    foreach data_slew $data_slews {
      lassign [read_model $sweep_dir/${clock_slew}_$data_slew.lib] other_frame tables
      if {$other_frame ne $frame || [llength $tables] != [llength $base_tables]} {
        error "the model at $clock_slew and $data_slew ns has other arcs than the first"
      }
      foreach table $tables base $base_tables {
        if {[dict get $table index] ne [dict get $base index]} {
          error "[dict get $table pin] [dict get $table timing_type] [dict get $table name] has loads\
            [dict get $table index] at $clock_slew and $data_slew ns, [dict get $base index] in the first model"
        }
      }
      dict set swept $clock_slew $data_slew $tables
    }
  }

  # Join each table
  set templates [dict create loads {} text {}]
  set joined {}
  set bounded_groups {}
  set number 0
  foreach table $base_tables {
    set pin [dict get $table pin]
    set timing_type [dict get $table timing_type]
    set name [dict get $table name]
    set indent [dict get $table indent]
    set label "$pin $timing_type $name"
    if {$timing_type in {rising_edge falling_edge "" combinational} && [dict get $table template] ne "scalar"} {
      set input [expr {$timing_type in {rising_edge falling_edge} ? "clock" : "data"}]
      lassign [delay_template [expr {$input eq "clock" ? "delay" : "path"}] [dict get $table index]] template indexes
      set rows [with_output_wire $pin $name [dict get $table index] [arc_rows $number $label max $input]]
      lappend joined [table_text $indent $name $template $indexes $rows]
    } elseif {$timing_type in {min_clock_tree_path max_clock_tree_path}} {
      set pick [expr {$timing_type eq "min_clock_tree_path" ? "min" : "max"}]
      set values [concat {*}[arc_rows $number $label $pick clock]]
      lappend joined [table_text $indent $name slice_latency [list $clock_slews] [list $values]]
    } elseif {[regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $timing_type -> check]} {
      set side [expr {$check in {setup recovery} ? "max" : "min"}]
      set bounded_check [expr {$side eq "max" && $pin in $bounded_ports}]
      set rows {}
      foreach clock_slew $clock_slews {
        set values {}
        foreach data_slew $data_slews {
          if {$bounded_check} {
            lappend values [dict get $bounded $clock_slew $data_slew $pin]
          } else {
            set value [swept_values $number $clock_slew $data_slew]
            lappend values [expr {$value + [derate_share $pin $side $clock_slew $data_slew]}]
          }
        }
        lappend rows $values
      }

      # Check both edges of a bounded input, since its bound holds for both
      # and the model writes only the edge that the register checks
      set names [list $name]
      if {$bounded_check} {
        set group [dict get $table group]
        set names [expr {$group in $bounded_groups ? {} : {rise_constraint fall_constraint}}]
        lappend bounded_groups $group
      }
      set text [lmap name $names {table_text $indent $name slice_check [list $clock_slews $data_slews] $rows}]
      lappend joined [join $text "\n"]
    } else {
      error "$pin has a $name table of timing type $timing_type that the model does not join"
    }
    incr number
  }

  # Put the joined tables and their templates into the frame
  set template_lines [concat {*}[dict values [dict get $templates text]]]
  lappend template_lines \
    "  lu_table_template(slice_latency) \{" \
    "    variable_1 : input_net_transition;" \
    "    index_1(\"[number_list $clock_slews]\");" \
    "  \}" \
    "  lu_table_template(slice_check) \{" \
    "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" \
    "    index_1(\"[number_list $clock_slews]\");" \
    "    index_2(\"[number_list $data_slews]\");" \
    "  \}"

  # Give the outputs measured at their pins no capacitance of their own, since their tables hold the slice's wire
  set model {}
  set pin ""
  foreach line $frame {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[dict exists $output_wires $pin] && [regexp {^(\s*capacitance : )[0-9.eE+-]+;$} $line -> head]} {
      set line "${head}0.0000;"
    }
    if {$line eq "@templates"} {
      lappend model {*}$template_lines
    } elseif {[regexp {^@table (\d+)} $line -> table_number]} {
      if {[lindex $joined $table_number] ne ""} {
        lappend model [lindex $joined $table_number]
      }
    } else {
      lappend model $line
    }
  }
  return [list [join $model "\n"] $number [llength [dict get $templates loads]]]
}

# Join a kept sweep on its own
# The timing model script leaves its sweep and checks.tcl behind when it
# stops, so that the join can be run again with tclsh.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  if {[llength $::argv] != 2} {
    puts "join_models: usage: tclsh join_models.tcl SWEEP_DIR LIB_FILE"
    exit 1
  }
  lassign $::argv sweep_dir lib_file
  source $sweep_dir/checks.tcl
  puts "join_models: joining [llength $clock_slews] by [llength $data_slews] models in $sweep_dir"
  if {[catch {join_models $sweep_dir} result]} {
    puts "join_models: FAIL $result"
    exit 1
  }
  lassign $result model tables load_indexes
  set stream [open $lib_file w]
  puts $stream $model
  close $stream
  puts "join_models: wrote $lib_file, $tables tables, $load_indexes load indexes"
}
