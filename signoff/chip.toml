include = "signoff/chip.limits.toml"
design = "designs/chip.json"
patience = 4

# the build folders read; signoff run ... -D chip_build=build/other
[vars]
slice_views = "build/slice/views"
slice_signoff = "build/signoff/slice"
chip_build = "build/chip"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Pad cells' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Shift-mode corners: the kit corners' cells, pads, memories and RC, with the
# slice's shift views
[[corner]]
name = "slow_shift"
role = "slow"
rc = "max"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_shift"
role = "typical"
rc = "nom"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_shift"
role = "fast"
rc = "min"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "dbf_slice"
lef = "$slice_views/dbf_slice.lef"
gds = "$slice_views/dbf_slice.gds"
lib = { slow_1p08V_125C = "$slice_views/dbf_slice_slow.lib", typ_1p20V_25C = "$slice_views/dbf_slice_typ.lib", fast_1p32V_m40C = "$slice_views/dbf_slice_fast.lib", slow_shift = "$slice_views/dbf_slice_shift_slow.lib", typ_shift = "$slice_views/dbf_slice_shift_typ.lib", fast_shift = "$slice_views/dbf_slice_shift_fast.lib" }
report = "$slice_signoff/report.json"

[files]
synth = "$chip_build/1_2_yosys.v"
odb = "$chip_build/6_final.odb"
gds = "$chip_build/6_final.gds"

# Each mode on its own corners, so that the slice is timed by its views of
# that mode: the shift corners are the kit corners under other names
[[mode]]
name = "func"
sdc = ["constraints/chip_func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/chip_shift.sdc"]
corners = ["slow_shift", "typ_shift", "fast_shift"]

# Output pads into the board
[[timing.macro_pin]]
name = ["pad_tx_clk_*/pad", "pad_tx_frame_*/pad", "pad_tx_data*/pad", "pad_spi_miso/pad"]
reason = "the 16 mA pad's Liberty limits stop at 2.6 pF, below the 10 pF board load that its tables reach"

# Registers clocked apart for the timing at their pins
# A slice's clock pin is reached early by the slice's own insertion delay, which
# its timing view gives, so that the slice's registers are clocked with the
# spine's. Each output lane's divider is clocked early by the delay of the
# divided clock's tree, so that the lane registers that the divided clock
# drives fall in with the core registers that feed them. In test_mode the lane
# registers take core_clk on the same early branch.
[[timing.offset]]
name = ["u_slice*"]
reason = "the slice's clock pin leads by the slice's own clock insertion delay (1.22 to 1.46 ns at slow in the views of run slice-route-5), so that its registers are clocked with the spine's"

[[timing.offset]]
name = ["u_spine.u_lane*.divided*", "u_spine.u_lane*.tx_data*", "u_spine.u_lane*.tx_frame*"]
reason = "the output lane's divide-by-2 leads by the divided clock's tree delay, so that the lane registers on the divided clock fall in with the core registers that feed them; in test_mode those registers take core_clk on that early branch"

# Chip reset into the slices, synchronized inside each slice
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "each slice releases rst_n through its own reset synchronizer per domain, judged at the slice level"

# Chip reset into the SPI side
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spine.u_control.u_spi.*"]
modes = ["func"]
reason = "the SPI side has no reset synchronizer, since spi_sck runs only inside a frame and the first frame starts 200 ns or more after rst_n rises"

# Chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, released through a reset synchronizer per domain"

# Lane pads into the slices' scan inputs
[[crossing]]
scheme = "other"
from = ["rx_data0[0]", "rx_data1[0]", "rx_data2[0]", "rx_data3[0]"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the scan data pins of the slice's flops, which scan_en, held low in functional mode, keeps unselected"

# SPI into the core
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "u_spine.u_control.u_spi.write_toggle", "u_spine.u_control.u_spi.read_toggle"]
reason = "outside pin and request toggles, each through the SPI synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_control.u_spi.write_hold", "u_spine.u_control.u_spi.shift_data"]
reason = "write data and read address, taken on a synchronized toggle. The write hold keeps its value until the next write completes. The read address in shift_data is held from the 16th bit to the end of the dummy byte, is then overwritten by the read answer and clears when spi_cs_n rises, and the core takes it within that time"

# Core into the SPI side
[[crossing]]
scheme = "other"
from = ["u_spine.u_control.u_spi.read_hold", "u_spine.u_control.u_spi.chip_select_seen"]
reason = "the read answer is loaded a dummy byte before the SPI side shifts it out, and the bus-idle flag changes only between frames"

# Spine scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
reason = "the spine's flops become scan flops and its four chains are stitched by the flow, with their ends muxed onto tx data pads in test_mode"

# The kit's extra rules are left out, as at a release of this size
[decks]
extra_rules = false
