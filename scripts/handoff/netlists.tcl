# Hand-off netlists of a routed design

set odb $::env(HANDOFF_ODB)
set logical $::env(HANDOFF_NETLIST)
set physical $::env(HANDOFF_PHYSICAL_NETLIST)
set count_file $::env(HANDOFF_COUNT)
if {![file readable $odb]} {
  puts "netlists: FAIL cannot read $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Find the masters without signal pins
# Fill, tap, decoupling and bond pad cells connect only to supplies, and the
# logical netlist leaves them out.
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set physical_only {}
set physical_count 0
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical_only $name
    incr physical_count $count
  }
}
puts "netlists: [$block getName] has [llength [$block getInsts]] instances, $physical_count of them of [llength $physical_only] masters without signal pins"
set stream [open $count_file w]
puts $stream [llength [$block getInsts]]
close $stream

# Write the logical netlist, then the netlist with every cell and supply
write_verilog -remove_cells $physical_only $logical
puts "netlists: wrote $logical without those cells or supplies"
write_verilog -include_pwr_gnd $physical
puts "netlists: wrote $physical with every cell and the supply pins"
