# Chip constraints, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.2338 [get_ports core_clk]
set_clock_uncertainty -setup 0.217 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks, data on both edges
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 21.7014 [get_ports "rx_clk\[$lane\]"]
  set_clock_uncertainty -setup 0.651 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
}

# Output lane clocks
# Each lane divides core_clk by 2 in a flop. The lane registers take the
# divided clock from the test clock mux behind that flop, and the forwarded
# tx_clk is the divided clock inverted, so its rising edge falls mid-word.
foreach lane {0 1} {
  set lane_mux [get_pins "u_spine.u_lane$lane.u_lane_clock_mux.u_mux/X"]
  create_generated_clock -name tx_clk${lane}_lane -source [get_ports core_clk] -divide_by 2 $lane_mux
  create_generated_clock -name tx_clk$lane -source [get_ports core_clk] -divide_by 2 -invert \
    [get_ports "tx_clk\[$lane\]"]
  set_clock_uncertainty -setup 0.434 [get_clocks "tx_clk${lane}_lane tx_clk$lane"]
  set_clock_uncertainty -hold 0.05 [get_clocks "tx_clk${lane}_lane tx_clk$lane"]
}

# SPI clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# Test controls held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# Lane inputs, at the pins
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "rx_data$lane\[*\] rx_frame\[$lane\]"]
  set_input_delay -clock rx_clk$lane -max 8.8507 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 2.0 $lane_inputs
  set_input_delay -clock rx_clk$lane -clock_fall -max 8.8507 -add_delay $lane_inputs
  set_input_delay -clock rx_clk$lane -clock_fall -min 2.0 -add_delay $lane_inputs
}

# Output lanes, at the pins against the forwarded clock
foreach lane {0 1} {
  set lane_outputs [get_ports "tx_data$lane\[*\] tx_frame\[$lane\]"]
  set_output_delay -clock tx_clk$lane -max 4.0 $lane_outputs
  set_output_delay -clock tx_clk$lane -min -3.0 $lane_outputs
}

# SPI, at the pins
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 40.0 $spi_inputs
set_input_delay -clock spi_sck -min 2.0 $spi_inputs
set_output_delay -clock spi_sck -max 13.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Chip reset
# rst_n is asynchronous and reaches only reset synchronizers and the SPI clear,
# so it gets one core period and no hold check.
set_max_delay 7.2338 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Chip reset into the slices
# Each slice synchronizes rst_n in its own domains, so the reset gets one core
# period up to the slice pins and no hold check.
set_max_delay 7.2338 -ignore_clock_latency -to [get_pins u_slice*/rst_n]
set_false_path -hold -to [get_pins u_slice*/rst_n]

# Chip select into MISO
# MISO is forced low while spi_cs_n is high. The master samples MISO only after
# the dummy byte of a read frame, many SCK periods after spi_cs_n falls, so
# this path gets two SCK periods. The chip testbench checks in every run that
# MISO is sampled two SCK periods or more after spi_cs_n falls.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# Chip select into the MISO flop
# The MISO flop changes on the falling spi_sck and clears while spi_cs_n is high.
# spi_cs_n falls at least 10 ns before a rising edge, so the first falling edge
# that follows comes a full half period later and the recovery check moves to it.
# The chip testbench checks both edge distances at the pins in every run.
set miso_clear [get_pins u_spine.u_control.u_spi.miso_data*/RESET_B]
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to $miso_clear
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -to $miso_clear

# Chip select into the core
# spi_cs_n enters the core through the SPI synchronizer. Its bound counts the
# 40 ns SPI input delay and then gives the wire from the pin one core period
# (40 + 7.2338 ns), with no hold check.
set select_sync [get_pins u_spine.u_control.u_spi.u_synchronizer.first_stage*/D]
set_max_delay 47.2338 -ignore_clock_latency -from [get_ports spi_cs_n] -to $select_sync
set_false_path -hold -from [get_ports spi_cs_n] -to $select_sync

# SPI to core
# The request toggles cross through the SPI synchronizer, and the write data and
# read address they announce stay unchanged for the rest of the frame, so they
# get one core period and no hold check.
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]

# Core to SPI
# The read answer is loaded into its holding register a dummy byte before the
# SPI side shifts it out, and the bus-idle flag changes only between frames,
# so both get one core period and no hold check.
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# Slice scan inputs
# In functional mode scan_en is low, so the scan flops behind the slices'
# scan_in pins take their functional data and scan_in reaches no flop. The
# slice's timing view serves both modes and keeps the scan-in checks for shift,
# so they are disabled here on the view's cell.
set_disable_timing -from core_clk -to {scan_in[0]} [get_lib_cells */dbf_slice]
set_disable_timing -from rx_clk -to {scan_in[1]} [get_lib_cells */dbf_slice]

# Spine scan data pins
# In functional mode scan_en is low, so every scan flop of the spine takes its
# D pin and its scan data pin reaches nothing. The scan data checks are
# disabled on the scan flop cells, which also keeps the slices' scan
# feed-throughs out of core_clk paths.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
