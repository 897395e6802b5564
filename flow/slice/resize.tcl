# Slice repair after placement

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 3_2_scan
estimate_parasitics -placement

# Buffer the ports that switch
buffer_ports -inputs -outputs

# Buffer scan_through beside its gate
# buffer_ports leaves the port out, since these constraints hold test_mode low
# and the port constant, but it switches in scan shift. The buffer drives the
# wire across the slice, which the small gate at the lane pin would drive slowly.
set through_gate [[[[ord::get_db_block] findBTerm scan_through] getNet] getFirstOutput]
lassign [[$through_gate getInst] getLocation] gate_x gate_y
insert_buffer -net scan_through -buffer_cell sg13g2_buf_8 -buffer_name scan_through_driver \
  -location [list [expr {[ord::dbu_to_microns $gate_x] + 5.0}] [ord::dbu_to_microns $gate_y]]

# Repair slew, capacitance and fanout, scan enable and chains included
repair_design

# Repair setup with a small margin, so that the tree starts from positive slack
repair_timing -setup -setup_margin 0.1 -skip_last_gasp

report_design_area
save_slice 3_3_resize
