# Slice global route

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 4_cts
set block [ord::get_db_block]

# Put an antenna diode beside each input port and each gate that it drives,
# and beside each memory input
# The antenna rule counts a diode only from the metal that joins it to the
# gate. A diode beside the port is joined to the chip's wire on the lower
# layers whatever layers the slice's own route to its gates climbs to, one
# beside each gate joins that gate, and one beside each memory input joins
# the wire that ends at the memory, whose own wire inside takes part of the
# limit.
source $::env(PROJECT_ROOT)/flow/diodes.tcl
set port_diodes 0
set gate_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq $antenna_cell} {
      continue
    }
    lassign [$gate getLocation] x y
    place_diode $block "antenna_[$gate getName]_[[$iterm getMTerm] getName]" $net \
      [expr {$x + [[$gate getMaster] getWidth]}] $y
    incr gate_diodes
  }
  diode_at_port $block "antenna_port_[incr port_diodes]" $bterm
}
set memory_diodes [diodes_at_memory_inputs $block [list $sram_master] $sram_halo antenna_sram]
puts "slice: antenna diodes at $port_diodes input ports, $gate_diodes gates of the inputs and $memory_diodes memory inputs"
global_connect
detailed_placement
check_placement -verbose
report_diode_moves slice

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
