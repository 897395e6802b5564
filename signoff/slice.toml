include = "signoff/slice.limits.toml"
design = "designs/slice.json"

# the slice's build folder; signoff run ... -D slice_build=build/other
[vars]
slice_build = "build/slice"

[files]
synth = "$slice_build/1_2_yosys.v"
odb = "$slice_build/6_final.odb"
gds = "$slice_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# lanes: the chip's 2.0 ns window at the pads, widened by the input pad's edge difference and the chip route
[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["func"]
input_ns = [1.20, 9.6507]
both_edges = true
against = "pin"

# spine inputs: registered at both ends, 4.5 ns for the spine's flop and the chip route
[[timing.port]]
name = ["frame_*", "bcast_*", "ctrl_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.5]

# spine outputs: from flops, 4.5 ns for the chip route and the spine's flop;
# scan_through is held low by test_mode in this mode
[[timing.port]]
name = ["psum_*", "stat_*", "scan_out*", "scan_through"]
modes = ["func"]
output_ns = [0.0, 4.5]

# scan shift: the chip's 8 to 20 ns input window and 10 ns strobe, with pads and scan muxes
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [8.0, 22.0]
output_ns = [0.0, 15.0]

# lane capture flops on their own clock branch
[[timing.offset]]
name = ["u_capture.*"]
reason = "the 18 capture flops hang on a short branch of the lane clock mux, apart from the deserializer and SRAM tree, with the rising-edge half delayed by the clock pad's edge difference; their ports are timed against the pin"

# chip-level drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Gray-coded write position and started flag into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_deserializer.write_position_gray*", "u_deserializer.started*"]
reason = "Gray position and a flag that is set once, each through a two-flop synchronizer"

# chip reset into each domain's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, one reset synchronizer per domain"

# lane soft reset into the lane reset synchronizer
[[crossing]]
scheme = "reset"
from = ["lane_reset_q*"]
modes = ["func"]
reason = "joins rst_n at the lane reset synchronizer, so it asserts with rx_clk stopped"

# end of the lane chain at its scan output
[[crossing]]
scheme = "other"
from = ["u_deserializer.*"]
to = ["scan_out[1]"]
modes = ["func"]
reason = "the last flop of the lane chain drives scan_out[1], which the chip passes to a pad only in test_mode"

# scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the two chains after placement"

# Slice ports through rst_n in traffic, which the spine hides from the chip testbench
[[extra_bench]]
top = "dbf_slice_tb"
files = ["tb/slice/dbf_slice_tb.sv"]
plusargs = ["+seed=5"]

# Memories and pads of the chip testbench around the slice
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
