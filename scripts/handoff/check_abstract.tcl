# Slice abstract against the routed slice

set failures 0

# Record one result
proc judge {ok what} {
  global failures
  puts "check_abstract: [expr {$ok ? "pass" : "FAIL"}]  $what"
  if {!$ok} {
    incr failures
  }
}

# Return the shapes of a list of boxes as sorted "layer x0 y0 x1 y1" strings, moved by an offset
proc box_shapes {boxes {dx 0} {dy 0}} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] \
      [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
  }
  return [lsort $shapes]
}

# Name at most six items
proc listed {names} {
  set count [llength $names]
  if {$count > 6} {
    set names [concat [lrange $names 0 5] ...]
  }
  return "$count: [join $names {, }]"
}

# Read the routed slice, then the abstract as a library of its own
set odb $::env(HANDOFF_SLICE_ODB)
set lef $::env(HANDOFF_SLICE_LEF)
set def $::env(HANDOFF_SLICE_DEF)
foreach file [list $odb $lef $def] {
  if {![file readable $file]} {
    puts "check_abstract: FAIL cannot read $file"
    exit 1
  }
}
read_db $odb
set block [ord::get_db_block]
read_lef -library $lef
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL" || $master eq ""} {
  puts "check_abstract: FAIL $lef has no macro [$block getName]"
  exit 1
}
puts "check_abstract: [$block getName] of $odb against $lef"

# Compare the outline
set die [$block getDieArea]
set dx [$die xMin]
set dy [$die yMin]
judge [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um equals the die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
judge [expr {[$master getType] eq "BLOCK"}] "the macro is of class [$master getType] (want BLOCK)"

# Compare every pin's direction, use and shapes
set missing {}
set differ {}
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    lappend missing $name
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend differ "$name [$mterm getIoType] [$mterm getSigType]"
  }
  set block_boxes {}
  foreach bpin [$bterm getBPins] {
    lappend block_boxes {*}[$bpin getBoxes]
  }
  set master_boxes {}
  foreach mpin [$mterm getMPins] {
    lappend master_boxes {*}[$mpin getGeometry]
  }
  if {[box_shapes $block_boxes $dx $dy] ne [box_shapes $master_boxes]} {
    lappend moved $name
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
set bterm_count [llength [$block getBTerms]]
judge [expr {![llength $missing]}] "the abstract has each of the $bterm_count ports[expr {[llength $missing] ? " (missing [listed $missing])" : ""}]"
judge [expr {![llength $extra]}] "the abstract has no other pin[expr {[llength $extra] ? " ([listed $extra])" : ""}]"
judge [expr {![llength $differ]}] "pins have the ports' direction and use[expr {[llength $differ] ? " (differ [listed $differ])" : ""}]"
judge [expr {![llength $moved]}] "pin shapes equal the routed ports' shapes[expr {[llength $moved] ? " (differ [listed $moved])" : ""}]"

# Find the layers that the routed slice draws on
# The DEF of the same database lists every routed and special wire by layer.
set routed_layers {}
set stream [open $def]
set section ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(NETS|SPECIALNETS)\s+\d+} $line -> section]} {
    continue
  }
  if {[regexp {^\s*END\s+(NETS|SPECIALNETS)} $line]} {
    set section ""
    continue
  }
  if {$section ne "" && [regexp {(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(\S+)} $line -> layer]} {
    dict set routed_layers $layer $section
  }
}
close $stream
puts "check_abstract: the routed slice draws on [lsort [dict keys $routed_layers]]"

# Check the obstructions
# Every drawn layer must be covered over the die, apart from the layer of the
# supply pins, which carries nothing but those pins.
set die_box [list 0 0 [$die dx] [$die dy]]
set covered {}
foreach box [$master getObstructions] {
  set shape [lindex [box_shapes [list $box]] 0]
  if {[lrange $shape 1 end] eq $die_box} {
    lappend covered [lindex $shape 0]
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set open_layers {}
foreach layer [dict keys $routed_layers] {
  if {$layer ni $covered && $layer ni $supply_layers} {
    lappend open_layers $layer
  }
}
judge [expr {![llength $open_layers]}] "obstructions cover the die on every drawn layer but the supply pins' [join $supply_layers {, }][expr {[llength $open_layers] ? " (open [listed $open_layers])" : ""}]"
set on_supply {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] in $supply_layers} {
    lappend on_supply [[$box getTechLayer] getName]
  }
}
judge [expr {![llength $on_supply]}] "no obstruction lies on the supply pins' layer"

# Compare the supply pins with the straps on their layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $supply_layers} {
        lappend straps $box
      }
    }
  }
  set pins {}
  foreach mpin [[$master findMTerm [$bterm getName]] getMPins] {
    lappend pins {*}[$mpin getGeometry]
  }
  judge [expr {[llength $pins] && [box_shapes $pins] eq [box_shapes $straps $dx $dy]}] \
    "[$bterm getName] pins equal its [llength $straps] straps on [join $supply_layers {, }]"
}

if {$failures} {
  puts "check_abstract: $failures failures"
  exit 1
}
puts "check_abstract: the abstract agrees with the routed slice"
