# Chip routing resources
# Sourced by the stages that route: global routing, detailed routing, the
# repair stage and the routing repair stage. Their stamps cover this file, so a
# change here reruns routing and leaves placement and the clock tree as built.

# Room kept on each layer for detailed routing
# With 0.3 and 0.25 on Metal2 and Metal3 the global router cleared its
# overflow only by sending 127 nets of the column, 0.2 m of wire in all,
# around the slices' outlines (5.4 mm for a partial sum whose pins lie 630 um
# apart). Less room on those two layers lets it route the same placement
# without overflow and with 64 such nets (runs grt-7, chip-route-7).
set layer_adjustments {Metal2 0.15 Metal3 0.1 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# Routing layers and the room kept on the lower layers
# Every session that routes, incrementally too, sets the same adjustments, so
# that a later global route sees the resources that the first one saw.
proc set_chip_routing {} {
  global signal_layers layer_adjustments
  set_routing_layers -signal [join $signal_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Make a net anew under its own name, with its pins, and return it
# The incremental global router takes only nets made after its start, so a
# net that must be routed again without a change to its pins is made anew.
proc remake_net {net} {
  set name [$net getName]
  set fresh [odb::dbNet_create [ord::get_db_block] "${name}_remade"]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  return $fresh
}
