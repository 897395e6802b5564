# Slice constraints for the flow

source $::env(PROJECT_ROOT)/constraints/slice_func.sdc

# Leave the test controls free
# Shift paths then get hold repair and the scan enable its buffer tree. The
# sign-off modes hold both controls by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
