# Slice exceptions for the flat chip, scan shift mode

# Lane inputs at the falling-edge capture flops
# scan_en deselects the data pin of every flop while shifting, so the lane
# pads are never captured there. Their 20 ns input delay would otherwise miss
# the falling scan_clk edge at 20 ns.
set lane_pads [get_ports {rx_data?[*] rx_frame[*]}]
set_false_path -setup -from $lane_pads -to [get_pins -of_objects [get_cells u_slice?/u_capture.fall_*] -filter "name == D"]
