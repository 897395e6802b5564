# Chip global placement

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 2_4_pdn
read_chip_constraints

# Fail on an unconstrained endpoint
# The forwarded clock ports end no path and are left out, and so are the scan
# flops' scan pins, which stay open until the chains are stitched. An endpoint
# that only a set_max_delay bounds, such as a slice's reset pin, counts as
# constrained.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::redirectStringEnd]
set loose {}
foreach line [split $unconstrained "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || [string match {tx_clk\[*\]} $name] ||
      [regexp {/SC[DE]$} $name]} {
    continue
  }
  set endpoint [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  if {[llength [find_timing_paths -to $endpoint -path_delay max]]} {
    continue
  }
  lappend loose $name
}
if {[llength $loose]} {
  utl::error FLW 30 "unconstrained endpoints: [join $loose {, }]"
}

# Keep the kit's excluded cells out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal [join $signal_layers -]

# Place the spine around the fixed slices and memories
# The timing-driven placer stops on a generated clock at an output port, so the
# two forwarded clocks, with the output budgets that refer to them, are left out
# of this session. The next stage reads the constraints whole. Twice the stock
# share of critical nets, at up to twice the weight, shortened the tracker's
# one-cycle delay step. The placer times the nets once, at 64% overflow,
# since every second timing-driven pass stopped on an assertion in the timing
# engine (RequiredCmp::requiredsSave) with the slice's routed views, whether
# the first pass's repair was kept or undone.
delete_generated_clock [get_clocks {tx_clk0 tx_clk1}]
global_placement -density $place_density -timing_driven -timing_driven_nets_percentage 20 \
  -timing_driven_net_weight_max 4 -timing_driven_net_reweight_overflow {64} -pad_left 1 -pad_right 1

save_chip 3_1_global_place
