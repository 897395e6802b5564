# Slice power grid

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 2_1_floorplan

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with its upper straps as the slice's supply pins
# The chip joins these straps from TopMetal2, so they stay whole over the macro.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Cross the macro's Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

pdngen

# Check that the grid of each supply is in one piece
# The cells are not placed yet, so their connections are checked after placement.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_slice 2_2_pdn
