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

# Read the functional constraints and fail on any warning, such as a name that matches nothing
proc read_slice_constraints {} {
  global func_sdc kit_dir
  utl::teeStringBegin
  read_sdc $func_sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    utl::error FLW 1 "$func_sdc: $line"
  }
  source $kit_dir/setRC.tcl
}

# Open a stage's database with views and constraints
proc open_slice {stage} {
  global build_dir
  read_slice_views
  read_db $build_dir/$stage.odb
  read_slice_constraints
  set_slice_dont_use
}

# Write a stage's database, with the supplies of new cells connected
proc save_slice {stage} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb
  puts "slice: wrote $build_dir/$stage.odb"
}
