# Slice constraints, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.2338 [get_ports core_clk]
set_clock_uncertainty -setup 0.217 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clock, data on both edges
create_clock -name rx_clk -period 21.7014 [get_ports rx_clk]
set_clock_uncertainty -setup 0.651 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# Test controls held off
# The lane clock mux then passes rx_clk, every flop takes its functional data,
# and scan_through, which is rx_data[2] gated by test_mode, stays low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Cut the test clock's arc through the lane clock mux. The timer's clock
# checks ignore the case analysis on its select and would see core_clk at
# every lane flop as well.
set_disable_timing -from A1 -to X [get_cells u_lane_clock_mux.u_mux]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Lane inputs, against the lane clock at the pins
set lane_inputs [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_clk -max 9.6507 $lane_inputs
set_input_delay -clock rx_clk -min 1.20 $lane_inputs
set_input_delay -clock rx_clk -clock_fall -max 9.6507 -add_delay $lane_inputs
set_input_delay -clock rx_clk -clock_fall -min 1.20 -add_delay $lane_inputs

# Spine interface, registered at both ends
set outside [at_mean_arrival core_clk]
set spine_inputs [get_ports {frame_* bcast_* ctrl_* scan_in[*]}]
set_input_delay {*}$outside -max 4.5 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set spine_outputs [get_ports {psum_* stat_* scan_out[*] scan_through}]
set_output_delay {*}$outside -max 4.5 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Chip reset
# rst_n is asynchronous and reaches only the reset synchronizers, so it is
# bounded to one core period with no hold check. The input delay only
# completes the port's constraints.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 7.2338 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Write position and started flag, lane to core
# Both enter a two-flop synchronizer, the position in Gray code, so the
# skew between bits is bounded to one core period with no hold check.
set position_sync [get_pins u_monitor.u_position_sync.first_stage*/D]
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks rx_clk] -to $position_sync
set_false_path -hold -from [get_clocks rx_clk] -to $position_sync

# Scan ports
# While scan_en is held low, scan_in reaches only deselected scan data pins and
# scan_out[1] comes from a lane flop on rx_clk. Both scan inputs come from lane
# pads at the chip. These paths are bounded to one core period with no hold check.
set_max_delay 7.2338 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 7.2338 -ignore_clock_latency -to [get_ports {scan_out[1]}]
set_false_path -hold -to [get_ports {scan_out[1]}]

# Lane soft reset, core to lane
# The soft reset clears the lane reset synchronizer asynchronously and is
# released through it, so it is bounded to one core period with no removal check.
set lane_reset [get_pins u_lane_reset.*_stage*/RESET_B]
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_reset
set_false_path -hold -from [get_clocks core_clk] -to $lane_reset
