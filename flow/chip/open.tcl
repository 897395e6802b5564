# Chip database loading

source $::env(PROJECT_ROOT)/flow/chip/settings.tcl
set build_dir $::env(CHIP_BUILD)

# Read the Liberty views of the corners that a stage times
proc read_chip_libs {corners} {
  global corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the functional constraints and fail on any warning, such as a name that matches nothing
proc read_chip_constraints {} {
  global func_sdc kit_dir
  utl::teeStringBegin
  read_sdc $func_sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    utl::error FLW 1 "$func_sdc: $line"
  }
  source $kit_dir/setRC.tcl
}

# Open a stage's database, with the views of the corners named
proc open_chip {stage {corners slow}} {
  global build_dir
  read_chip_libs $corners
  read_db $build_dir/$stage.odb
}

# Write a stage's database
proc save_chip {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "chip: wrote $build_dir/$stage.odb"
}

# Lower-left corner of the core in microns
proc core_origin {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]]
}

# Size of a master in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 3 "no master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Database names of the instances of a master, in dictionary order
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Supply of a supply pad, or nothing for a signal pad
proc pad_supply {name} {
  if {[regexp {^pad_(vdd|vss|iovdd|iovss)_} $name -> supply]} {
    return $supply
  }
  return ""
}

# Gap after each pad of an edge but the last, a filler beside every supply pad
proc pad_gaps {names} {
  global supply_gap
  set gaps {}
  foreach name [lrange $names 0 end-1] next [lrange $names 1 end] {
    set beside_supply [expr {[pad_supply $name] ne "" || [pad_supply $next] ne ""}]
    lappend gaps [expr {$beside_supply ? $supply_gap : 0.0}]
  }
  return $gaps
}

# Length of an edge's pads and the fillers between them
proc pad_row_length {names} {
  global pad_width
  return [expr {[llength $names] * $pad_width + [tcl::mathop::+ 0.0 {*}[pad_gaps $names]]}]
}
