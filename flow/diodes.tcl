# Antenna diodes beside the pins of ports, hardened blocks and memories
#
# The antenna rule counts a diode's diffusion only from the metal that joins
# it to the gate, and a block's abstract hides the layers inside the block. A
# diode put next to the pin, before the placer legalizes it, is joined to the
# pin by a short route on the lower layers, so that the diffusion counts on
# every layer that reaches the pin from outside. The procedures take the
# antenna cell's name from the caller's settings (antenna_cell).

# Create a diode on a net with its lower-left corner at x y (database units)
proc place_diode {block name net x y} {
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] $name]
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set ::diode_targets $name [list [expr {round($x)}] [expr {round($y)}]]
  return $diode
}

# Size of the antenna cell in database units
proc diode_size {} {
  set master [[ord::get_db] findMaster $::antenna_cell]
  return [list [$master getWidth] [$master getHeight]]
}

# Put a diode outside a macro, gap microns off the edge that a pin lies on and
# level with the pin's middle
proc diode_at_macro_pin {block name iterm gap} {
  lassign [diode_size] width height
  set gap [ord::microns_to_dbu $gap]
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set sides [list \
    west [expr {$px - [$box xMin]}] east [expr {[$box xMax] - $px}] \
    south [expr {$py - [$box yMin]}] north [expr {[$box yMax] - $py}]]
  set side west
  dict for {name_of_side distance} $sides {
    if {$distance < [dict get $sides $side]} {
      set side $name_of_side
    }
  }
  switch $side {
    west  { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$py - $height / 2.0}] }
    east  { set x [expr {[$box xMax] + $gap}];          set y [expr {$py - $height / 2.0}] }
    south { set x [expr {$px - $width / 2.0}];           set y [expr {[$box yMin] - $gap - $height}] }
    north { set x [expr {$px - $width / 2.0}];           set y [expr {[$box yMax] + $gap}] }
  }
  return [place_diode $block $name [$iterm getNet] $x $y]
}

# Gate pins on the nets of a block's input ports that have no diode of their
# net within reach microns
# A net with more than max_loads gates, or whose port is named in skip_ports,
# is left out: it is a clock or scan enable port that the later stages buffer,
# and a later call with no limit finds the buffers.
proc input_gates_without_diodes {block reach {max_loads 0} {skip_ports {}}} {
  set reach [ord::microns_to_dbu $reach]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [lsearch -exact $skip_ports [$bterm getName]] >= 0} {
      continue
    }
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $::antenna_cell} {
        lappend diodes [[$iterm getInst] getBBox]
      } elseif {[$iterm isInputSignal] && ![$master isBlock]} {
        lappend gates $iterm
      }
    }
    if {$max_loads > 0 && [llength $gates] > $max_loads} {
      continue
    }
    foreach iterm $gates {
      set box [[$iterm getInst] getBBox]
      set near 0
      foreach diode $diodes {
        set dx [expr {max([$diode xMin] - [$box xMax], [$box xMin] - [$diode xMax], 0)}]
        set dy [expr {max([$diode yMin] - [$box yMax], [$box yMin] - [$diode yMax], 0)}]
        if {$dx + $dy <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Put a diode against the west side of each gate pin's cell, on the pin's net
proc diodes_beside_gates {block prefix iterms} {
  lassign [diode_size] width height
  set done {}
  foreach iterm $iterms {
    set gate [$iterm getInst]
    set name "${prefix}_[$gate getName]_[[$iterm getMTerm] getName]"
    if {[dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    lassign [$gate getLocation] x y
    place_diode $block $name [$iterm getNet] [expr {$x - $width}] $y
  }
  return [dict size $done]
}

# Report how far each diode of an input port's net lies from the nearest gate
# of its net, and fail where one lies more than reach microns away
proc check_input_diodes {block reach} {
  set reach_dbu [ord::microns_to_dbu $reach]
  set farthest 0
  set gates 0
  set far {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
        lappend diodes [[$iterm getInst] getBBox]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq $::antenna_cell} {
        continue
      }
      incr gates
      set box [[$iterm getInst] getBBox]
      set nearest -1
      foreach diode $diodes {
        set dx [expr {max([$diode xMin] - [$box xMax], [$box xMin] - [$diode xMax], 0)}]
        set dy [expr {max([$diode yMin] - [$box yMax], [$box yMin] - [$diode yMax], 0)}]
        if {$nearest < 0 || $dx + $dy < $nearest} {
          set nearest [expr {$dx + $dy}]
        }
      }
      if {$nearest < 0 || $nearest > $reach_dbu} {
        lappend far "[$bterm getName]:[[$iterm getInst] getName]"
      }
      if {$nearest >= 0} {
        set farthest [expr {max($farthest, $nearest)}]
      }
    }
  }
  puts [format "input diodes: %d gates on input nets, nearest diode at most %.2f um away" $gates \
    [ord::dbu_to_microns $farthest]]
  if {[llength $far]} {
    utl::error FLW 60 "[llength $far] gates on input nets have no diode within $reach um: [lrange $far 0 9]"
  }
}

# Put a diode beside each memory input that a signal net drives
# An input held by a tie cell is left without one: the flows give each such
# input a tie cell of its own beside it (repair_tie_fanout), whose diffusion
# joins the pin on the lowest layers.
proc diodes_at_memory_inputs {block masters gap prefix} {
  set count 0
  set tied 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr tied
        continue
      }
      diode_at_macro_pin $block "${prefix}_[incr count]" $iterm $gap
    }
  }
  puts "$prefix: $count memory inputs given a diode, $tied held by tie cells"
  return $count
}

# Report how far the placer moved the diodes from where they were put
proc report_diode_moves {label} {
  set block [ord::get_db_block]
  set farthest 0
  set far_name ""
  set total 0
  dict for {name target} $::diode_targets {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$label: diode $name is missing after placement"
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    set total [expr {$total + $distance}]
    if {$distance > $farthest} {
      set farthest $distance
      set far_name $name
    }
  }
  set count [dict size $::diode_targets]
  puts [format "%s: %d diodes placed, moved %.2f um on average and at most %.2f um (%s)" $label $count \
    [expr {$count ? [ord::dbu_to_microns [expr {$total / $count}]] : 0.0}] [ord::dbu_to_microns $farthest] $far_name]
}
