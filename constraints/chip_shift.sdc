# Chip constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock on the core clock pad
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test controls held on
# Every clock mux then passes core_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Lane clocks held low
# In test_mode every slice domain runs on core_clk, and the tester holds the
# lane clock pads still.
set_case_analysis 0 [get_ports {rx_clk[*]}]

# SPI held idle
# The tester keeps spi_cs_n high through the shift, which holds MISO low. In
# test_mode the SPI side's flops shift on core_clk and ignore spi_cs_n.
set_case_analysis 1 [get_ports spi_cs_n]

# Chip reset held off
# The tester keeps rst_n high through the shift, and in test_mode the reset
# synchronizers pass it straight to the flops.
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs and outputs, at the pins
set tester_inputs [get_ports {rx_frame[*] rx_data0[*] rx_data1[*] rx_data2[*] rx_data3[*] spi_sck spi_mosi}]
set_input_delay -clock scan_clk -max 20.0 $tester_inputs
set_input_delay -clock scan_clk -min 8.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
