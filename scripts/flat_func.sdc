# Slice exceptions for the flat chip, functional mode

# Lane clock muxes
# Cut the test clock's arc through each lane clock mux. The timer's clock
# checks ignore the case analysis on its select and would see core_clk at
# every lane flop as well.
set_disable_timing -from A1 -to X [get_cells u_slice?/u_lane_clock_mux.u_mux]

foreach lane {0 1 2 3} {
  set slice u_slice$lane

  # Write position and started flag, lane to core
  # Both enter a two-flop synchronizer, the position in Gray code, so the
  # skew between bits is bounded to one core period with no hold check.
  set position_sync [get_pins $slice/u_monitor.u_position_sync.first_stage*/D]
  set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $position_sync
  set_false_path -hold -from [get_clocks rx_clk$lane] -to $position_sync

  # Lane soft reset, core to lane
  # The soft reset clears the lane reset synchronizer asynchronously and is
  # released through it, so it is bounded to one core period with no removal check.
  set lane_reset [get_pins $slice/u_lane_reset.*_stage*/RESET_B]
  set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_reset
  set_false_path -hold -from [get_clocks core_clk] -to $lane_reset
}
