# Slice constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock on the core clock pin
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift with the chip reset held off
# The lane clock mux passes core_clk and the reset synchronizers pass rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Scan and data ports
# scan_through passes rx_data[2] to the first flop of a spine chain at the
# chip, so it is strobed like the chains' own outputs.
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_data[*] rx_frame frame_* bcast_* ctrl_* scan_in[*]}]
set_input_delay {*}$outside -max 22.0 $shift_inputs
set_input_delay {*}$outside -min 8.0 $shift_inputs
set shift_outputs [get_ports {psum_* stat_* scan_out[*] scan_through}]
set_output_delay {*}$outside -max 15.0 $shift_outputs
set_output_delay {*}$outside -min 0.0 $shift_outputs

# Lane inputs at the falling-edge capture flops
# scan_en deselects the data pin of every flop while shifting, so these
# inputs are never captured there. Their 22 ns input delay would otherwise
# miss the falling edge at 20 ns.
set_false_path -setup -from [get_ports {rx_data[*] rx_frame}] -to [get_pins -of_objects [get_cells u_capture.fall_*] -filter "name == D"]
