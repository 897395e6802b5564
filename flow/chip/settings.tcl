# Chip flow settings

# Kit and timing views
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set delay_line_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tracker_master RM_IHPSG13_1P_256x64_c2_bm_bist
set slice_master dbf_slice
set corner_libs [dict create \
  slow [list \
    $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/${delay_line_master}_slow_1p08V_125C.lib \
    $sram_dir/lib/${tracker_master}_slow_1p08V_125C.lib \
    $::env(SLICE_LIB_SLOW)] \
  fast [list \
    $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_dir/lib/${delay_line_master}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${tracker_master}_fast_1p32V_m55C.lib \
    $::env(SLICE_LIB_FAST)]]

# Constraints
set func_sdc $::env(PROJECT_ROOT)/constraints/chip_func.sdc
set shift_sdc $::env(PROJECT_ROOT)/constraints/chip_shift.sdc

# Outline
# The core holds two slices side by side and the spine column between them,
# and is square. The column is a delay line wide (416.64 um) with 99.84 um of
# routing channel on each side. With 39.84 um the column's vertical wiring
# overflowed global routing by some 29,000 edges (run chip-route-1). The die adds the core rings, 42.88 um, and the
# pad ring, 320 um a side (bond pad 70, seal ring offset 70, pad 180). Both
# margins keep the core on the site and row grid.
set column_width 616.32
set core_margin 362.88
set site_width 0.48
set row_height 3.78

# Pad ring
# Signal pads abut. A supply pad breaks the kit's rules where it abuts another
# pad, so a filler stands on each side of it.
set pad_length 180.0
set pad_width 80.0
set bondpad_size 70.0
set sealring_offset 70.0
set supply_gap 1.0

# Pad order
# Each edge lists its pads from south to north on the west and east edges and
# from west to east on the south and north edges. A lane's pads follow its
# slice's pins, so the mirrored slices take their lanes in reverse.
set pad_order [dict create \
  IO_WEST {
    pad_rx_data0_0 pad_rx_data0_1 pad_rx_data0_2 pad_rx_data0_3 pad_rx_frame_0
    pad_rx_clk_0 pad_rx_data0_4 pad_rx_data0_5 pad_rx_data0_6 pad_rx_data0_7
    pad_rx_data1_7 pad_rx_data1_6 pad_rx_data1_5 pad_rx_data1_4 pad_rx_clk_1
    pad_rx_frame_1 pad_rx_data1_3 pad_rx_data1_2 pad_rx_data1_1 pad_rx_data1_0
    pad_vdd_west_20 pad_vss_west_21 pad_iovdd_west_22 pad_vdd_west_23 pad_vss_west_24
  } \
  IO_EAST {
    pad_rx_data2_0 pad_rx_data2_1 pad_rx_data2_2 pad_rx_data2_3 pad_rx_frame_2
    pad_rx_clk_2 pad_rx_data2_4 pad_rx_data2_5 pad_rx_data2_6 pad_rx_data2_7
    pad_rx_data3_7 pad_rx_data3_6 pad_rx_data3_5 pad_rx_data3_4 pad_rx_clk_3
    pad_rx_frame_3 pad_rx_data3_3 pad_rx_data3_2 pad_rx_data3_1 pad_rx_data3_0
    pad_vdd_east_20 pad_vss_east_21 pad_iovss_east_22 pad_vdd_east_23 pad_vss_east_24
  } \
  IO_SOUTH {
    pad_vdd_south_0 pad_iovdd_south_1 pad_iovss_south_2 pad_test_mode pad_tx_data0_0
    pad_tx_data0_1 pad_tx_data0_2 pad_tx_data0_3 pad_tx_data0_4 pad_tx_data0_5
    pad_tx_frame_0 pad_vss_south_11 pad_core_clk pad_rst_n pad_vdd_south_14
    pad_tx_clk_0 pad_tx_data0_6 pad_tx_data0_7 pad_tx_data0_8 pad_tx_data0_9
    pad_tx_data0_10 pad_tx_data0_11 pad_scan_en pad_iovdd_south_23 pad_vss_south_24
  } \
  IO_NORTH {
    pad_vss_north_0 pad_iovss_north_1 pad_spi_sck pad_spi_cs_n pad_spi_mosi
    pad_spi_miso pad_iovdd_north_6 pad_tx_data1_0 pad_tx_data1_1 pad_tx_data1_2
    pad_tx_data1_3 pad_tx_data1_4 pad_tx_data1_5 pad_tx_frame_1 pad_vdd_north_14
    pad_vss_north_15 pad_tx_clk_1 pad_tx_data1_6 pad_tx_data1_7 pad_tx_data1_8
    pad_tx_data1_9 pad_tx_data1_10 pad_tx_data1_11 pad_iovss_north_23 pad_vdd_north_24
  }]

# Slices
# Each slice stands against its lane's pad edge. The two slices of one side
# leave a channel of five rows between them.
set slice_channel 18.90
set slice_orientations {u_slice0 R0 u_slice1 MX u_slice2 MY u_slice3 R180}

# Spine column
# The delay lines stand in facing pairs, pins towards a shared logic strip. The
# beam adder sits in the band between the two inner pairs, level with the
# channel between the slices.
set adder_band 79.38
set pair_strip 60.48
set pair_gap 15.12
set sram_halo 5.0
set south_pairs {{0 2} {4 6}}
set north_pairs {{1 3} {5 7}}

# Tracker store
# It lies at the south edge of the north band over slice 1, mirrored so that
# its pins face the tracker logic to the north.
set tracker_orientation MX
set tracker_gap 18.90

# Routing tracks, on the site width and a ninth of the row height
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
# The rings are 16 um wide and run side by side along each core edge, and the
# kit's rule TM2.bR asks 5.0 um between TopMetal2 lines wider than 5.0 um that
# run side by side over more than 50.0 um.
set ring_width 16.0
set ring_spacing 5.0
set ring_offset 2.0
set rail_width 0.44
set core_strap_width 10.0
set core_strap_pitch 60.48

# Keep the column's straps clear of the slice edges
# At this offset the column's first strap stands 5.7 um east of the west
# slices, and the rails of every pair strip reach a strap of each net.
set core_strap_offset 28.0
set sram_strap_width 2.0
set sram_strap_pitch 16.80
set sram_strap_offset 4.20

# Placement
set place_density 0.55

# Output lanes, this far inside the core edge at their pads
set lane_margin 20.0
set signal_layers {Metal2 TopMetal1}

# Clock trees
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# Timing repair
# Repair sets no wire length limit (0). With 1,000 um the buffers crowded the
# column's centre, and detailed routing still had 736 violations after 12
# iterations and 100 minutes (run chip-route-4). Long nets are repaired on
# their extracted wires in the repair stage after routing instead.
set setup_margin 0.05
set hold_margin 0.05
set max_wire_length 0

# Detailed routing's last iteration
# Every stage's route stops at iteration 40. Every repair or hold stage's
# route that converged in run chip-route-13 did so by iteration 37, and those
# that kept a few shorts to a supply stripe ran on to iteration 64 at up to two
# minutes an iteration, as did the detailed routing stage of run chip-route-14
# with two violations. The routing repair stage routes those nets again.
set route_end_iter 40

# Filler cells, without decap
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp

# Clock branches added by hand
set delay_cell sg13g2_buf_2
set delay_step 0.085
set slice_root_cell sg13g2_buf_16
set branch_step 400
set leaf_band 0.45

# The spine's clock pins in groups by place, each with a branch from the pad
# Eight groups, with the clock gates cloned beside their far registers (the
# tree stage) and a clock reach of 400 um, so that the branches' 280 um hops
# get no repeater of their own: the tree's insertion after the tree stage fell
# from 5.31 to 3.42 ns and global routing's overflow from 67 edges to none on
# run chip-route-12's placement (run clock-5). Without the clones the groups
# left a tail of late gated leaves on the global routes (run clock-4).
set clock_groups 8
set group_step 280

# Clock loads farther than the reach from their driver get a buffer of their own
set clock_reach 400
set clock_group 100
set clock_repeater_step 300
set clock_leaf_cell sg13g2_buf_8
