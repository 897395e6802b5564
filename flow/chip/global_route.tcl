# Chip global routing

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/clock_procs.tcl
open_chip 4_cts {slow fast}
read_chip_constraints
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]

# Put a diode beside each gate that a slice drives
# The antenna rule counts a driver's diffusion only from the metal that joins
# it, and the chip cannot see the layers inside the slice that join its
# drivers. A diode at each load protects the gate whatever the slice's own
# wiring. The gates inside a slice on its input nets have diodes of their own
# beside them, and the memories' inputs and the rest of the gates are left to
# the antenna stage, which reads the detailed routes: with diodes beside the
# gates on the slices' input nets and beside the memory inputs as well (725
# in all), the detailed router did not converge (run chip-route-19).
source $::env(PROJECT_ROOT)/flow/diodes.tcl
set gate_diodes 0
foreach slice [instances_of $slice_master] {
  foreach iterm [[$block findInst $slice] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]
          || [[$inst getMaster] getName] eq $antenna_cell} {
        continue
      }
      place_diode $block "slice_antenna_[incr gate_diodes]" $net {*}[$inst getLocation]
    }
  }
}
puts "chip: $gate_diodes diodes beside the gates that the slices drive"
global_connect
detailed_placement -max_displacement {800 800}
check_placement -verbose
report_diode_moves chip

# Route globally with room kept on the lower layers
# Any edges left over capacity after the router's iterations are left to the
# detailed router. The router's resistance-aware layer assignment improved the
# worst setup estimate by 2.5 ns, but the detailed router then left about 1,000
# violations, mostly Metal4 shorts and spacing on Metal5 and TopMetal1, after
# 9 to 12 iterations (runs grt-7, chip-route-7).
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose

# Check antennas
# The router's repair inserted 74 diodes in its first round and then spent
# over 40 minutes rerouting 262 nets, so the check only reports here.
check_antennas -report_file $report_dir/antenna_grt.rpt

# Judge timing on the global routes
estimate_parasitics -global_routing
report_clock_trees
report_stage_timing grt

# Fill the rows before detailed routing
filler_placement $filler_cells
check_placement
global_connect
save_chip 5_1_grt
