# Chip power grid

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 2_3_macro_place
set block [ord::get_db_block]

# Connect the supply pins of cells, memories and slices
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core rings, fed by the supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads

# Rails and straps of the spine
# TopMetal2 runs across the whole core and carries the slices' supply. TopMetal1
# runs only outside the slices, whose own grid holds that layer.
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch \
  -offset $core_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $core_strap_width -pitch $core_strap_pitch \
  -offset $core_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the slices' TopMetal1 pins to the TopMetal2 straps
set slices [instances_of $slice_master]
define_pdn_grid -name slices -macro -instances $slices -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# Cross the memories' Metal4 pins with Metal5 straps
# The straps reach the TopMetal1 straps above, since the kit's grid stops
# short of the memories' pins.
define_pdn_grid -name memories -macro -cells [list $delay_line_master $tracker_master] \
  -grid_over_boundary -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid memories -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Fail on a supply pin that no grid reaches
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

save_chip 2_4_pdn
