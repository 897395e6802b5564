# Chip limits
kind = "block"
kit = "ihp-sg13g2"

# planned 14,000 cells for the spine; the ceiling is twice that
cells = 28000

# the chip's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# a filled chip
[decks]
density = true

# crossings and asynchronous inputs: one core_clk period, counted after the
# input delay at a port that has one; the longest is spi_cs_n into the core,
# behind its 40 ns SPI input delay
[timing]
max_delay_ns = 47.2338

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.217]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 21.7014
uncertainty_ns = [0.05, 0.651]

[[timing.clock]]
name = ["tx_clk*"]
modes = ["func"]
period_ns = 14.4676
uncertainty_ns = [0.05, 0.434]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# lanes: 2.0 ns setup and hold at the pins to each rx_clk edge
[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["func"]
input_ns = [2.0, 8.8507]
both_edges = true
against = "pin"

# SPI mode 0: 10 ns setup and 2 ns hold to the rising spi_sck
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [2.0, 40.0]
against = "pin"

# MISO valid within 12 ns of the falling spi_sck, sampled on the rising one
[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 13.0]
against = "pin"

# output lanes: valid 4.0 ns before to 3.0 ns after each rising tx_clk
[[timing.port]]
name = ["tx_data*", "tx_frame*"]
modes = ["func"]
output_ns = [-3.0, 4.0]
against = "pin"

# scan shift: inputs change 8 to 20 ns after the edge, outputs strobed 10 ns before the next
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [8.0, 20.0]
output_ns = [0.0, 10.0]

# board drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# throughput: every beam at 7.68 MSPS, at least the four accepted beams
[[goal]]
figure = "bench_beam_msps"
min = 7.6799

[[goal]]
figure = "bench_output_msps"
min = 30.719

# alignment-buffer read to output pins, tracked delay aside
[[goal]]
figure = "bench_latency_cycles"
max = 60

# outline fixed at RTL freeze: 2771 x 2771 um die
[[goal]]
figure = "die_area_um2"
max = 7678441
