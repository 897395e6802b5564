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

# Outline
# The core holds two slices side by side and the spine column between them,
# and is square. The column is a delay line wide (416.64 um) with 39.84 um of
# routing channel on each side. The die adds the core rings, 42.88 um, and the
# pad ring, 320 um a side (bond pad 70, seal ring offset 70, pad 180). Both
# margins keep the core on the site and row grid.
set column_width 496.32
set core_margin 362.88
set site_width 0.48
set row_height 3.78

# Pad ring
# Each edge has 25 pad slots at a whole-micron pitch, so that fillers close
# every gap.
set pad_length 180.0
set pad_width 80.0
set bondpad_size 70.0
set sealring_offset 70.0
set pad_slots 25
set pad_min_gap 1.0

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
set ring_width 16.0
set ring_spacing 3.0
set ring_offset 2.0
set rail_width 0.44
set core_strap_width 10.0
set core_strap_pitch 60.48
set core_strap_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 16.80
set sram_strap_offset 4.20

# Placement
set place_density 0.55
set signal_layers {Metal2 TopMetal1}
