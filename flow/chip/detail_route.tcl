# Chip detailed routing

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
open_chip 5_1_grt
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_chip_routing

# Keep one pin a signal port, the one on its bond pad
# The pad ring puts each signal port on its pad's edge and on its bond pad, and
# the router takes no port with two pins. The pad and bond pad cells join them.
set removed 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] < 2 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set areas [lmap bpin $bpins {expr {double([[$bpin getBBox] dx]) * [[$bpin getBBox] dy]}}]
  set keep [lindex $bpins [lsearch -exact $areas [tcl::mathfunc::max {*}$areas]]]
  foreach bpin $bpins {
    if {$bpin ne $keep} {
      odb::dbBPin_destroy $bpin
      incr removed
    }
  }
}
puts "chip: $removed port pins at the pad edges removed"

route_in_detail route 1
save_chip 5_2_route

# Extract the routed wires for the repair that follows, as sign-off does
# The database is written first, since extraction drops the router's patches.
# The cuts take sign-off's resistance, and the slow and fast corners scale the
# capacitance by 1.12 and 0.88 as its extraction rules do.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
set file [open $build_dir/5_2_route.spef]
set spef [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $build_dir/5_2_route_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  close $file
}
