# Slice repair after placement

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
open_slice 3_2_scan
estimate_parasitics -placement

# Buffer the ports that switch
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, scan enable and chains included
repair_design

# Repair setup with a small margin, so that the tree starts from positive slack
repair_timing -setup -setup_margin 0.1 -skip_last_gasp

report_design_area
save_slice 3_3_resize
