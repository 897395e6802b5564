# Chip shift-mode hold repair

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
open_chip 4_1_cts {slow fast}
read_chip_constraints $shift_sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal [join $signal_layers -]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold along the scan chains
# The functional constraints hold scan_en low, so the shift paths from each
# flop to the next one's scan input are timed only here, on the tree that the
# functional mode built.
report_stage_timing shift_tree
keep_lane_nets
repair_timing -hold -hold_margin $hold_margin
repair_design -max_wire_length $max_wire_length
detailed_placement -max_displacement {800 800}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage_timing shift
save_chip 4_cts
