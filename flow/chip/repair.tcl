# Chip repair on the wires of the first repair
# The first repair times each net that it changes with no wire (EST-0027), so
# it leaves its own repeaters and resized drivers unjudged: a buf_1 that it
# put on a net drove 0.88 pF into delay line 2's A_MEN, the worst setup path
# (-6.917 ns, run chip-route-7), while its own estimate was -0.957 ns. This
# stage reads the extraction of that repair's routes and repairs slew,
# capacitance, setup and functional hold once more.

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
open_chip 5_3_eco {slow fast}
read_chip_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]
read_corner_spefs 5_3_eco
report_stage_timing eco

start_routed_repair
repair_stage extracted
end_routed_repair repair
route_in_detail repair
save_chip 5_4_repair
