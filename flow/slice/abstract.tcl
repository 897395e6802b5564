# Slice abstract

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
set views_dir $::env(SLICE_VIEWS)
file mkdir $views_dir
foreach lef $lef_files {
  read_lef $lef
}
read_db $build_dir/$::env(SLICE_VIEW_SOURCE).odb
set block [ord::get_db_block]
set design [$block getName]

# Write the pins and supply pins
set lef_file $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file.new

# Read the gate and diffusion area of every cell pin
set pin_areas {}
foreach lef $lef_files {
  set stream [open $lef]
  set master ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
      if {![dict exists $pin_areas $master $pin $kind]} {
        dict set pin_areas $master $pin $kind $area
      }
    }
  }
  close $stream
}

# Sum the areas on each port's net inside the slice
set port_areas {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set areas {GATE 0.0 DIFF 0.0}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    foreach kind {GATE DIFF} {
      if {[dict exists $pin_areas $master $pin $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $pin_areas $master $pin $kind]}]
      }
    }
  }
  dict set port_areas [$bterm getName] $areas
}

# Claim a pin's diffusion only where the net's wires stay on the pin's layer and below
# The chip's wire joins a pin on its layer and above it. A driver or diode
# that the slice's wires join only through a higher layer does not protect
# the chip's gates on the pin's layer, so such a pin gets no diffusion area,
# and neither does a pin whose net is not routed. The layers come from the
# routed wires in a DEF of the database.
write_def $views_dir/abstract_routes.def
set route_layers {}
set stream [open $views_dir/abstract_routes.def]
set in_nets 0
set statement ""
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  append statement " " $line
  if {![regexp {;\s*$} $line]} {
    continue
  }
  set layers [lsort -unique [lmap {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $statement] {set layer}]]
  foreach {match port} [regexp -all -inline {\(\s*PIN\s+(\S+)\s*\)} $statement] {
    dict set route_layers [string map {\\ {}} $port] $layers
  }
  set statement ""
}
close $stream
file delete $views_dir/abstract_routes.def
set tech [ord::get_db_tech]
set unclaimed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $port_areas $name] || [dict get $port_areas $name DIFF] == 0} {
    continue
  }
  set pin_level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  set highest 0
  if {[dict exists $route_layers $name]} {
    foreach layer [dict get $route_layers $name] {
      set highest [expr {max($highest, [[$tech findLayer $layer] getRoutingLevel])}]
    }
  }
  if {$highest == 0 || $highest > $pin_level} {
    dict set port_areas $name DIFF 0.0
    lappend unclaimed $name
  }
}
puts "slice: [llength $unclaimed] pins without claimed diffusion, their wires above the pin's layer or unrouted: $unclaimed"

# Add antenna areas and replace the obstructions
# The tool writes no antenna values, so the chip's antenna repair would miss
# the gates behind the ports. Its obstructions cover only the extent of the
# shapes and TopMetal1 as well, where they would lie over the supply pins that
# the chip's grid connects to. Metal1 to Metal5 are obstructed over the die.
set die [$block getDieArea]
set die_box [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]
set written [open $lef_file.new]
set abstract [open $lef_file w]
set pin ""
set in_obstruction 0
set with_gate 0
set with_diff 0
while {[gets $written line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    continue
  }
  if {$in_obstruction} {
    set in_obstruction [expr {![regexp {^\s*END\s*$} $line]}]
    continue
  }
  if {[regexp "^END $design\\s*$" $line]} {
    puts $abstract "  OBS"
    foreach layer $track_layers {
      puts $abstract "    LAYER $layer ;"
      puts $abstract "      RECT $die_box ;"
    }
    puts $abstract "  END"
  }
  puts $abstract $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*USE SIGNAL} $line] && [dict exists $port_areas $pin]} {
    set gate [dict get $port_areas $pin GATE]
    set diff [dict get $port_areas $pin DIFF]
    if {$diff > 0} {
      puts $abstract [format "    ANTENNADIFFAREA %.4f ;" $diff]
      incr with_diff
    } elseif {[lsearch -exact $unclaimed $pin] >= 0} {
      # The net has diffusion, but not on the pin's layer: say so
      puts $abstract "    ANTENNADIFFAREA 0.0000 ;"
    }
    if {$gate > 0} {
      puts $abstract "    ANTENNAMODEL OXIDE1 ;"
      puts $abstract [format "      ANTENNAGATEAREA %.4f ;" $gate]
      incr with_gate
    }
  }
}
close $written
close $abstract
file delete $lef_file.new
puts "slice: wrote $lef_file, [dict size $port_areas] signal pins, $with_gate with gate area, $with_diff with diffusion area"
puts "slice: obstructions on $track_layers over $die_box"
