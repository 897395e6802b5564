# Flat chip loading for timing checks

set project_root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists check_name]} {
  set check_name flat_check
}

# Stop the check with a failure
proc fail {message} {
  global check_name
  puts "$check_name: FAIL $message"
  exit 1
}

# Print one figure against its limit and count a miss
set misses 0
proc judge {figure value relation limit {unit ns}} {
  global check_name misses
  set ok [expr "$value $relation $limit"]
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "%s: %s %s %.3f %s (limit %s %s %s)" $check_name $verdict $figure $value $unit $relation $limit $unit]
  if {!$ok} {
    incr misses
  }
}

# End the session with the verdict of every figure judged
proc finish {} {
  global check_name misses
  if {$misses} {
    puts "$check_name: $misses figures missed"
    exit 1
  }
  exit 0
}

# Run a command, print its messages and fail on a warning that is not expected
proc run_checked {what command {expected {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  set unexpected 0
  foreach line [split [string trimright $messages] "\n"] {
    if {$line eq ""} {
      continue
    }
    puts $line
    if {[regexp {^(Warning|Error)} $line]} {
      set known 0
      foreach pattern $expected {
        if {[regexp $pattern $line]} {
          set known 1
        }
      }
      if {!$known} {
        incr unexpected
      }
    }
  }
  if {$status} {
    fail "$what: $result"
  }
  if {$unexpected} {
    fail "$what: $unexpected unexpected warnings"
  }
  return $result
}

# Read a file that must exist
proc input_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Corners
# Each session loads one corner, since several corners in one session mix the
# generated clocks' latencies.
set corners [dict create \
  slow {name slow_1p08V_125C cells slow_1p08V_125C pads slow_1p08V_3p0V_125C memories slow_1p08V_125C} \
  typ {name typ_1p20V_25C cells typ_1p20V_25C pads typ_1p2V_3p3V_25C memories typ_1p20V_25C} \
  fast {name fast_1p32V_m40C cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C memories fast_1p32V_m55C}]
if {![info exists ::env(CHECK_CORNER)] || ![dict exists $corners $::env(CHECK_CORNER)]} {
  fail "CHECK_CORNER must be one of [dict keys $corners]"
}
set corner $::env(CHECK_CORNER)
set corner_name [dict get $corners $corner name]

# Read the kit's cells, pads and memories at the session's corner
proc read_kit_views {} {
  global corners corner corner_name
  puts "reading $corner_name views"
  set kit_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty [input_file $kit_lib_dir/sg13g2_stdcell_[dict get $corners $corner cells].lib]
  read_liberty [input_file $kit_lib_dir/sg13g2_io_[dict get $corners $corner pads].lib]
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty [input_file $sram_lib_dir/${sram}_[dict get $corners $corner memories].lib]
  }
}

# Read the chip's parasitics, failing on any warning
proc read_chip_parasitics {} {
  global corner_name
  set chip_spef [input_file $::env(CHIP_PARASITICS)/$corner_name.spef]
  puts "reading $chip_spef"
  run_checked "chip parasitics" {read_spef $chip_spef}
}

# Open both levels flat at one corner, with parasitics unless none are asked for
# With constraints "chip" the chip's constraints of the mode are read, with
# "none" the caller gives its own.
proc open_flat {constraints {mode func}} {
  global project_root corners corner corner_name

  read_kit_views

  # Link the chip with the slice netlist in place of its timing view
  # Pad ring corners, fillers and bond pads have no timing view and stay black boxes.
  set slice_netlist [input_file $::env(SLICE_NETLIST)]
  set chip_netlist [input_file $::env(CHIP_NETLIST)]
  puts "reading $slice_netlist and $chip_netlist"
  run_checked "link" {
    read_verilog $slice_netlist
    read_verilog $chip_netlist
    link_design dbf_chip
  } {{module (bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+) not found}}
  set slices [get_cells u_slice?]
  if {[llength $slices] != 4} {
    fail "[llength $slices] slice instances, not 4"
  }
  foreach slice $slices {
    if {![get_property $slice is_hierarchical]} {
      fail "[get_full_name $slice] is not linked to the slice netlist"
    }
  }
  puts "linked dbf_chip: [llength [get_cells -hierarchical *]] instances"

  # Read each level's parasitics, the slice's once for every instance
  if {$::env(CHECK_PARASITICS) eq "none"} {
    puts "no parasitics read: wires count as ideal"
  } else {
    set slice_spef [input_file $::env(SLICE_PARASITICS)/$corner_name.spef]
    read_chip_parasitics
    foreach slice $slices {
      puts "reading $slice_spef for [get_full_name $slice]"
      run_checked "slice parasitics" {read_spef -path [get_full_name $slice] $slice_spef}
    }
    report_parasitic_annotation
  }

  if {$constraints eq "none"} {
    return
  }

  # Read the chip's constraints and the slices' own exceptions
  # Lines of the chip's functional constraints name the slice's timing view and
  # its pins, which the flat netlist does not have. The slice exceptions replace them.
  set view_lines [expr {$mode eq "func" ? {{'u_slice\d/rst_n' is not a valid endpoint} {cell 'dbf_slice' not found}} : {}}]
  run_checked "chip constraints" {read_sdc [input_file $project_root/constraints/chip_$mode.sdc]} $view_lines
  run_checked "slice constraints" {read_sdc [input_file $project_root/scripts/flat_$mode.sdc]}
  set_propagated_clock [all_clocks]
}

# Open the chip at one corner and mode with the slices as their timing views
# The view comes from VIEW_DIR, named as the slice flow names it.
proc open_views {{mode func}} {
  global project_root corner
  read_kit_views
  set view [input_file $::env(VIEW_DIR)/dbf_slice_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner.lib]
  puts "reading $view"
  run_checked "slice view" {read_liberty $view}
  set chip_netlist [input_file $::env(CHIP_NETLIST)]
  puts "reading $chip_netlist"
  run_checked "link" {
    read_verilog $chip_netlist
    link_design dbf_chip
  } {{module (bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+) not found}}
  set slices [get_cells u_slice?]
  if {[llength $slices] != 4 || [llength [get_cells -filter "ref_name == dbf_slice" u_slice?]] != 4} {
    fail "the chip has no four slices on the view"
  }
  puts "linked dbf_chip: [llength [get_cells -hierarchical *]] instances"
  read_chip_parasitics
  report_parasitic_annotation
  run_checked "chip constraints" {read_sdc [input_file $project_root/constraints/chip_$mode.sdc]}
  set_propagated_clock [all_clocks]
}

# Return the early or late arrivals of a pin's transition, each from its clock's edge
# The result maps {clock source_edge} to seconds for the clocks named, taken
# from the clock's own network (kind clock) or from the data it launches (kind data).
proc pin_arrivals {pin transition min_max clocks kind} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
      continue
    }
    set clock_tag [regexp {\(clock (prop|ideal)\)} [$path tag]]
    if {$clock ni $clocks || $clock_tag != ($kind eq "clock")} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    set key [list $clock $edge]
    if {![dict exists $found $key] || [tcl::mathfunc::$min_max $time [dict get $found $key]] == $time} {
      dict set found $key $time
    }
  }
  $paths finish
  return $found
}
