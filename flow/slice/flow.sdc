# Slice constraints for the flow

source $::env(PROJECT_ROOT)/constraints/slice_func.sdc

# Leave the test controls free
# Shift paths then get hold repair and the scan enable its buffer tree. The
# sign-off modes hold both controls by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Spine scan feed-through
# rx_data[2] reaches scan_through only while test_mode is high, which the
# shift mode times against scan_clk. With test_mode free, the timer would
# pair the lane clock's input delay with the core clock's output delay on a
# path that never occurs.
set_false_path -from [get_ports {rx_data[2]}] -to [get_ports scan_through]
