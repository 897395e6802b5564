# Slice flow settings

# Kit and macro views
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set lef_files [list \
  $kit_dir/lef/sg13g2_tech.lef \
  $kit_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_master.lef]
set corner_libs [dict create \
  slow [list $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Cells barred from repair, as in the kit's flow settings
# The clock gates stay only where the RTL instantiates them.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Constraints
# The flow's own file leaves the test controls free from the clock tree on.
set func_sdc $::env(PROJECT_ROOT)/constraints/slice_func.sdc
set flow_sdc $::env(PROJECT_ROOT)/flow/slice/flow.sdc

# Outline
# The core holds the first scan netlist (174,054 um2 of cells) and the
# alignment buffer (96,267 um2) at 56%. It is as wide as the macro, 1465
# sites, and 182 rows high.
set die_width 712.80
set die_height 695.52
set core_margin_x 4.80
set core_margin_y 3.78
set row_height 3.78
set target_utilization 0.56

# Routing tracks, on the site width and a ninth of the row height
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Alignment buffer
# It sits in the south-west corner of the core, mirrored so that its pins on
# the bottom edge of the macro face the logic to the north.
set sram_orientation MX
set sram_halo 20.0

# Pins
set pin_layer_east_west Metal3
set pin_depth 0.80
set pin_width 0.20
# The lane's ten pads are centred 359.12 um above the bottom edge of slice 0
# and 250.82 um above it in the frame of the mirrored slice 1. A centre midway
# gives both orientations the same worst distance from pad to pin.
set lane_pin_center_y 304.97
set lane_pin_pitch 4.20
set capture_x 9.60
set spine_pin_top_y 675.0
set spine_pin_pitch 2.10
set scan_out_pin_y 180.0

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.20
set strap_pitch 75.60
set strap_offset 13.60
set sram_strap_layer Metal5
set sram_strap_width 2.00
set sram_strap_pitch 16.80
set sram_strap_offset 4.20

# Placement
set place_density 0.55
set signal_layers {Metal2 Metal5}

# Clock trees
# The capture branch of the rising-edge flops is later than that of the
# falling-edge flops by the clock pad's edge difference, 0.69 ns at the slow
# corner and 0.43 ns at the fast one (0.5 ns input transition). A delay cell
# and a buffer against an inverter give 0.73 and 0.31 ns. Cells scale more
# between corners than the pad, so the difference is split between the two.
set rise_delay_cell sg13g2_dlygate4sd3_1
set rise_buffer_cell sg13g2_buf_8
set fall_inverter_cell sg13g2_inv_1
set lane_input_cell sg13g2_dlygate4sd3_1
set lane_tree_delay_cell sg13g2_buf_2
set test_clock_buffer_cell sg13g2_buf_4

# Global route
# The share of each layer that global routing leaves to detailed routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
# A gate of an input port's net counts as having its diode when one lies
# within this many microns; nets with more gates than the limit are buffered
# later and get their diodes at global routing
set diode_reach 2.0
set diode_max_gates 8
# and the flow fails where one lies farther than this after legalization
set diode_check_reach 10.0

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
