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

# Take the core's TopMetal1 straps off the slices
# The slice abstract declares obstructions on Metal1 to Metal5 only, so pdngen
# runs the core straps across the slices, whose own grid holds TopMetal1. Each
# strap loses the part beside a side's two slices, with a spacing margin, and
# the via stacks and their fill patches on that part.
set dbu [$block getDbUnitsPerMicron]
set strap_margin [expr {round(3.0 * $dbu)}]
set slice_spans {}
foreach slice $slices {
  set box [[$block findInst $slice] getBBox]
  lappend slice_spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set removed 0
foreach net {VDD VSS} {
  set cuts {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDY] <= [$shape getDX]} {
        continue
      }
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set bottom ""
      set top ""
      foreach span $slice_spans {
        lassign $span u0 u1 v0 v1
        if {$x0 < $u1 + $strap_margin && $u0 - $strap_margin < $x1 && [$shape yMin] < $v1 && $v0 < [$shape yMax]} {
          set bottom [expr {$bottom eq "" ? $v0 : min($bottom, $v0)}]
          set top [expr {$top eq "" ? $v1 : max($top, $v1)}]
        }
      }
      if {$bottom eq ""} {
        continue
      }
      set cut_bottom [expr {$bottom - $strap_margin}]
      set cut_top [expr {$top + $strap_margin}]
      lappend cuts [list $x0 $x1 $cut_bottom $cut_top]
      set layer [$shape getTechLayer]
      set type [$shape getWireShapeType]
      lassign [list [$shape yMin] [$shape yMax]] y0 y1
      odb::dbSBox_destroy $shape
      if {$y0 < $cut_bottom} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $cut_bottom $type
      }
      if {$cut_top < $y1} {
        odb::dbSBox_create $swire $layer $x0 $cut_top $x1 $y1 $type
      }
      incr removed
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach cut $cuts {
        lassign $cut x0 x1 y0 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          odb::dbSBox_destroy $shape
          break
        }
      }
    }
  }
}
puts "chip: $removed TopMetal1 straps taken off the slices"

# Fail on a supply pin that no grid reaches
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

save_chip 2_4_pdn
