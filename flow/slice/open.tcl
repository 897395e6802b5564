# Slice database loading

source $::env(PROJECT_ROOT)/flow/slice/settings.tcl
set build_dir $::env(SLICE_BUILD)

# Read both corners and the layout views
proc read_slice_views {} {
  global corner_libs lef_files
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  foreach lef $lef_files {
    read_lef $lef
  }
}

# Keep repair to the allowed cells
proc set_slice_dont_use {} {
  global dont_use_cells
  foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
  }
}

# Read the constraints and fail on any warning, such as a name that matches nothing
proc read_slice_constraints {{sdc ""}} {
  global func_sdc kit_dir
  if {$sdc eq ""} {
    set sdc $func_sdc
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    utl::error FLW 1 "$sdc: $line"
  }
  source $kit_dir/setRC.tcl
}

# Open a stage's database with views and constraints
# From the clock tree on, the flow's own constraints are read with the tree
# built, so that clocks propagate and the port delays count from the registers.
proc open_slice {stage} {
  global build_dir flow_sdc
  read_slice_views
  read_db $build_dir/$stage.odb
  if {[scan $stage %d] >= 4} {
    set ::clock_tree_built 1
    read_slice_constraints $flow_sdc
    set_propagated_clock [all_clocks]
  } else {
    read_slice_constraints
  }
  set_slice_dont_use
}

# Report setup and hold at each corner, with the worst paths and the clock latencies
proc report_slice_timing {stage} {
  global build_dir
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach scene [sta::scenes] {
    puts "slice: $stage timing at $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only
    report_clock_latency -scenes $scene
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/reports/${stage}_hold.txt
}

# Write a stage's database, with the supplies of new cells connected
proc save_slice {stage} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb
  puts "slice: wrote $build_dir/$stage.odb"
}
