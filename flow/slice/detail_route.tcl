# Slice detailed route

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 5_1_grt

# Route up to Metal5
set_routing_layers -signal [join $signal_layers -]
set route_args [list -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Repair the antennas that the detailed routes break, and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas $antenna_cell
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build_dir/reports/route_antennas.txt

# Count the remaining violations
set report [open $build_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "slice: $violations routing violations after $rounds rounds of antenna repair"

save_slice 5_2_route
