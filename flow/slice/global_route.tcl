# Slice global route

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 4_cts
set block [ord::get_db_block]

# Put an antenna diode beside the first gate of each input
# The chip sees the slice through an abstract that carries no antenna
# values for its own repair, so the wire from the chip's driver to the pin
# is discharged here.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master "antenna_[$gate getName]_[[$iterm getMTerm] getName]"]
    lassign [$gate getLocation] x y
    $diode setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "slice: $diodes antenna diodes at the inputs"
global_connect
detailed_placement
check_placement -verbose

# Reserve part of each layer for detailed routing
# Metal2 carries most pin access and is kept the most free.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -]

# Route and report congestion
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair antennas on the global route
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
check_antennas -report_file $build_dir/reports/grt_antennas.txt

# Report timing on the global route
estimate_parasitics -global_routing
report_slice_timing grt
report_design_area

save_slice 5_1_grt
