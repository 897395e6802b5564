# Chip repair on the routed wires

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/clock_procs.tcl
open_chip 5_2_route {slow fast}
read_chip_constraints
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]

# Time the routed chip on its extracted wires
# A net that repair changes loses its extracted parasitics and is timed with
# no wire (EST-0027). Estimating every net from placement first, so that the
# extraction read after it stands for the rest, stopped repair_timing on
# GRT-0703 with the incremental router started, and insert_buffer on EST-0104
# with it started afterwards (run chip-route-7).
read_corner_spefs 5_2_route
report_clock_trees
report_stage_timing routed

# Start the repair with the incremental router
start_routed_repair

# Balance the clock leaves on the extracted wires
# The tree was balanced on estimates, and its routed sinks spread wider.
rebalance_leaves extracted eco_leaf

# Drive the leaves whose clock pins see a slow edge with stronger buffers
# The chains added just above are timed with no wire until extracted, so the
# repair stage does this again on their extraction.
strengthen_leaf_drivers eco

# Bring the slices' registers into the band as well
# The tree stage balanced the slices' branch against the spine's leaves on
# estimated wires. On the extracted wires the spine's leaves are balanced to
# 5.45 to 5.94 ns while the slices' registers stay near 4.92 ns, counted with
# their internal insertion from the timing view (core_clk skew 1.234 ns at
# slow, run checks-4). Delay cells ahead of the branch's last buffer bring the
# slices' mean arrival to the bottom of the spine's band; the nets between
# those cells are a few microns long.
set slice_pins [lmap name [instances_of $slice_master] {string cat $name /core_clk}]
set leaf_means [dict values [dict map {net pins} [clock_leaves] {mean [pin_arrivals $pins]}]]
set slice_due [expr {[tcl::mathfunc::max {*}$leaf_means] - $leaf_band + 0.05}]
set slice_internal [slice_internal_latency slow]
set slice_start [expr {[arrival_at $slice_pins] + $slice_internal}]
set slice_cells 0
while {[arrival_at $slice_pins] + $slice_internal < $slice_due - $delay_step / 2 && $slice_cells < 20} {
  set slice_root [[[[sta::sta_to_db_pin [get_pins [lindex $slice_pins 0]]] getNet] getFirstOutput] getInst]
  delay_chain [get_pins [$slice_root getName]/A] 1 slice_eco_delay_$slice_cells
  incr slice_cells
}
puts [format "chip: %d delay cells ahead of the slices, mean arrival %.3f to %.3f ns for %.3f ns" \
  $slice_cells $slice_start [expr {[arrival_at $slice_pins] + $slice_internal}] $slice_due]
report_clock_trees

# Repair slew, capacitance, setup and hold
# A net that repair changes is timed with no wire, so repair would drive it
# with the smallest buffer: buf_1 repeaters left on such nets drove 0.6 to
# 0.9 pF in runs chip-route-6 and chip-route-7. They are kept out of repair.
set_dont_use {sg13g2_buf_1}
repair_stage extracted

# Repair hold on the spine's scan hops as well
# Shift mode clocks the spine's scan flops from the same core_clk tree, but
# the functional constraints hold scan_en low and disable the scan data
# checks, so no functional repair sees a scan hop. They are freed for one more
# hold repair and then held again. Without it the hop from the first output
# lane's divider, which is clocked early on purpose, missed shift hold by
# 0.755 ns (run chip-route-7).
# The repair takes only the hops between registers. The chains' inputs come
# from the lane pads through the slices' scan feed-through, which the
# functional constraints time as rx_clk inputs: repairing them left -1.360 ns
# at the tracker's first chain input and added 460 buffers (run chip-route-8),
# on paths that the shift mode's own input delays judge. The scan flops' data
# pins are left out as well, since a free scan_en changes no functional path
# that the repair above has not judged.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*" *] -filter "name == D"]
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to $scan_data_pins
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]

# Clock the SPI side with the core in shift mode
# In shift mode the SPI side's flops take core_clk through the test input of
# their clock mux, at the foot of the tree built for spi_sck, and so about
# 1.6 ns before the core's registers (shift-mode port skew 1.650 ns and shift
# hold -0.518 ns at slow, run chip-route-6). Delay cells ahead of that input
# bring them to the bottom of the core's band. The functional clock, spi_sck,
# does not pass them.
unset_case_analysis [get_ports {test_mode scan_en}]
foreach {port value} {test_mode 1 scan_en 1 spi_cs_n 1 rst_n 1 rx_clk[*] 0} {
  set_case_analysis $value [get_ports $port]
}
unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
set spi_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match u_spine.u_control.u_spi.* [get_full_name $pin]]} {
    lappend spi_clock_pins [get_full_name $pin]
  }
}
set spi_start [arrival_at $spi_clock_pins]
set spi_cells 0
while {[arrival_at $spi_clock_pins] < $slice_due - $delay_step / 2 && $spi_cells < 40} {
  delay_chain [get_pins u_spine.u_control.u_spi.u_clock_mux.u_mux/A1] 1 spi_test_delay_$spi_cells
  incr spi_cells
}
puts [format "chip: %d delay cells ahead of the SPI side's test clock, mean arrival %.3f to %.3f ns for %.3f ns" \
  $spi_cells $spi_start [arrival_at $spi_clock_pins] $slice_due]

# Repair hold in shift mode on the SPI side's paths
# The functional mode times the paths between the SPI side and the core
# between clocks with no hold check. The stage repairs hold once more in the
# shift mode's case analysis on the paths that start or end at the SPI side's
# flops. Every other path is left out of it, since the functional port delays
# and lane clocks do not describe the tester; the stage times nothing after
# this repair.
set other_registers [lmap cell [all_registers] {
  expr {[string match u_spine.u_control.u_spi.* [get_full_name $cell]] ? [continue] : $cell}
}]
set_false_path -hold -from $other_registers -to $other_registers
set_false_path -hold -to [all_outputs]
puts [format "chip: shift hold %.3f ns at the SPI side before its repair" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin
puts [format "chip: shift hold %.3f ns at the SPI side after its repair" [sta::worst_slack -min]]

end_routed_repair eco

# Route the changed nets, without antenna rounds
route_in_detail eco 0 $route_end_iter
save_chip 5_3_eco

# Extract the wires for the second repair
# The repair times each net that it changes with no wire (EST-0027), so its
# own repeaters and resized drivers are judged only once extracted.
extract_corners 5_3_eco
