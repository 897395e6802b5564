# Own checks on bad inputs, and the measurements document

NEGATIVE_BUILD ?= $(BUILD)/checks-neg
NEGATIVE_CPU ?= 14
NEGATIVE_OPENROAD = taskset -c $(NEGATIVE_CPU) openroad -no_init -no_splash -threads 1 -exit
NEGATIVE_SLICE_RUN ?= $(BUILD)/signoff/slice
NEGATIVE_CHIP_RUN ?= $(BUILD)/signoff/chip
NEGATIVE_CHECKS = slice-floorplan chip-floorplan capture-skew output-lane-skew clock-trees flat-timing \
  slice-utilization latency scan-shift four-state reset-paths antenna-gds antenna-pins tm2-wide-space

# Run a check and pass only when it fails with the lines expected
# Each case writes its log and a result line with the exit and the time taken.
NEGATIVE_RUN = $(PYTHON) -B tests/negative/run_check.py
negative_run = @mkdir -p $(NEGATIVE_BUILD)/$(1) && $(NEGATIVE_RUN) --name $(1) --log $(NEGATIVE_BUILD)/$(1)/check.log \
  --result $(NEGATIVE_BUILD)/$(1)/result.tsv

.PHONY: negative $(NEGATIVE_CHECKS:%=negative-%)

# Every case runs, and the target fails after them if any check passed or failed otherwise
negative:
	@rm -f $(NEGATIVE_CHECKS:%=$(NEGATIVE_BUILD)/%/result.tsv)
	@$(MAKE) --no-print-directory -k $(NEGATIVE_CHECKS:%=negative-%); \
	status=$$?; \
	echo "negative: summary"; \
	for check in $(NEGATIVE_CHECKS); do \
	  result=$(NEGATIVE_BUILD)/$$check/result.tsv; \
	  if [ -f $$result ]; then cut -f 1-4 $$result | awk -F '\t' '{printf "negative: %-18s %s, exit %s, %s s\n", $$1, $$2, $$3, $$4}'; \
	  else echo "negative: $$check FAIL, no result"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "negative: FAIL, some check was not seen to fail as expected"; exit 1; fi; \
	echo "negative: PASS, every check failed on its bad input"

# Bad inputs are made again at every run from the current data, which is read
# in place and never written. The flow's databases are not prerequisites, so
# that no case starts a flow stage.
negative_source = @test -f $(1) || { echo "negative: $(1) does not exist"; exit 1; }

# Slice floorplan and scan: rx_clk on the east edge and chain 0 broken after its 100th flop
negative-slice-floorplan:
	$(call negative_source,$(SLICE_BUILD)/3_place.odb)
	@mkdir -p $(NEGATIVE_BUILD)/slice-floorplan/slice
	ln -sfn $(abspath $(SLICE_BUILD))/2_1_floorplan.odb $(NEGATIVE_BUILD)/slice-floorplan/slice/2_1_floorplan.odb
	NEGATIVE_SOURCE=$(SLICE_BUILD)/3_place.odb NEGATIVE_TARGET=$(NEGATIVE_BUILD)/slice-floorplan/slice/3_place.odb \
	  NEGATIVE_PIN=rx_clk NEGATIVE_CHAINS=$(SLICE_BUILD)/reports/scan_chains.txt NEGATIVE_CHAIN=0 NEGATIVE_LINK=100 \
	  NEGATIVE_LANE='rx_data[5]' $(NEGATIVE_OPENROAD) tests/negative/bad_placement.tcl
	$(call negative_run,slice-floorplan) \
	  --expect '^check: FAIL +lane pins on the west edge.* rx_clk \(east\)' \
	  --expect '^check: FAIL +each of the 9 lane input cells .*rx_data\[5\] \(1 capture flops, others: negative_lane_buffer' \
	  --expect '^check: FAIL +chain 0 runs from scan_in\[0\] to scan_out\[0\]' \
	  --expect '^check: FAIL +every scan flop is in a chain' \
	  -- env SLICE_BUILD=$(abspath $(NEGATIVE_BUILD)/slice-floorplan/slice) PROJECT_ROOT=$(CURDIR) \
	  $(NEGATIVE_OPENROAD) scripts/check_slice_floorplan.tcl

# Chip floorplan and scan: u_slice0 50 um off the west edge and spine chain 1 broken after its 100th flop
negative-chip-floorplan:
	$(call negative_source,$(CHIP_BUILD)/3_place.odb)
	@mkdir -p $(NEGATIVE_BUILD)/chip-floorplan
	NEGATIVE_SOURCE=$(CHIP_BUILD)/3_place.odb NEGATIVE_TARGET=$(NEGATIVE_BUILD)/chip-floorplan/3_place.odb \
	  NEGATIVE_MACRO=u_slice0 NEGATIVE_OFFSET=50 NEGATIVE_CHAINS=$(CHIP_BUILD)/reports/scan_chains.txt \
	  NEGATIVE_CHAIN=1 NEGATIVE_LINK=100 $(NEGATIVE_OPENROAD) tests/negative/bad_placement.tcl
	$(call negative_run,chip-floorplan) \
	  --expect '^check: FAIL +u_slice0 stands against the west core edge' \
	  --expect '^check: FAIL +spine chain 1 runs from pad_rx_data1_2' \
	  -- env CHIP_BUILD=$(abspath $(CHIP_BUILD)) CHIP_CHECK_ODB=$(abspath $(NEGATIVE_BUILD)/chip-floorplan/3_place.odb) \
	  PROJECT_ROOT=$(CURDIR) $(NEGATIVE_OPENROAD) scripts/check_chip_floorplan.tcl

# Write the chip's sign-off data with one net lengthened at every corner
# Its resistance and ground capacitance are scaled as for a wire that many
# times as long. $(1) is the case, $(2) a pin on the net, $(3) the factor.
define negative_long_wire
	@mkdir -p $(NEGATIVE_BUILD)/$(1)/chip/layout $(NEGATIVE_BUILD)/$(1)/chip/parasitics
	ln -sfn $(abspath $(NEGATIVE_CHIP_RUN))/layout/final.v $(NEGATIVE_BUILD)/$(1)/chip/layout/final.v
	@for corner in $(CHECKS_CORNER_NAMES); do \
	  $(PYTHON) -B tests/negative/long_wire.py --pin $(2) --scale $(3) \
	    $(NEGATIVE_CHIP_RUN)/parasitics/$$corner.spef $(NEGATIVE_BUILD)/$(1)/chip/parasitics/$$corner.spef || exit 1; \
	done
endef

# Run one of the flat STA checks on the lengthened data
negative_sta = $(call negative_run,$(1)) --expect $(3) -- $(MAKE) --no-print-directory $(2) CHECKS_CPUS=$(NEGATIVE_CPU) \
  CHECKS_BUILD=$(NEGATIVE_BUILD)/$(1)/check CHECKS_CHIP_RUN=$(NEGATIVE_BUILD)/$(1)/chip CHECKS_SLICE_RUN=$(NEGATIVE_SLICE_RUN)

# Capture skew: rx_data1[5] from its pad to the slice on a wire 20 times as long
negative-capture-skew:
	$(call negative_long_wire,capture-skew,pad_rx_data1_5/p2c,20)
	$(call negative_sta,capture-skew,capture-skew,'^capture_skew: FAIL lane1 spread')

# Output lane skew: tx_data0[7] to its pad on a wire 20 times as long
negative-output-lane-skew:
	$(call negative_long_wire,output-lane-skew,pad_tx_data0_7/c2p,20)
	$(call negative_sta,output-lane-skew,output-lane-skew,'^output_lane_skew: FAIL lane0 spread')

# Clock trees: rx_clk[1] from its pad to the slice on a wire 100 times as long
negative-clock-trees:
	$(call negative_long_wire,clock-trees,pad_rx_clk_1/p2c,100)
	$(call negative_sta,clock-trees,clock-trees,'^clock_trees: FAIL rx_clk1 insertion at slow_1p08V_125C')

# Flat timing: the same late rx_clk[1], which breaks hold on its lane's inputs into the slice
negative-flat-timing:
	$(call negative_long_wire,flat-timing,pad_rx_clk_1/p2c,100)
	$(call negative_sta,flat-timing,flat-timing,'^flat_timing: FAIL hold WNS across the slice boundary at slow_1p08V_125C' \
	  --expect '^flat_timing: FAIL hold WNS across the slice boundary at fast_1p32V_m40C')

# Slice utilization: a floorplan ten rows short
# The check reads the slice under the build folder, so it is given a folder of its own.
NEGATIVE_UTILIZATION = $(NEGATIVE_BUILD)/slice-utilization/build
negative-slice-utilization:
	$(call negative_source,$(SLICE_BUILD)/2_1_floorplan.odb)
	@mkdir -p $(NEGATIVE_UTILIZATION)/slice
	ln -sfn $(abspath $(SLICE_BUILD))/6_final.odb $(NEGATIVE_UTILIZATION)/slice/6_final.odb
	NEGATIVE_SOURCE=$(SLICE_BUILD)/2_1_floorplan.odb NEGATIVE_TARGET=$(NEGATIVE_UTILIZATION)/slice/2_1_floorplan.odb \
	  NEGATIVE_ROWS=10 $(NEGATIVE_OPENROAD) tests/negative/short_core.tcl
	$(call negative_run,slice-utilization) \
	  --expect '^slice_utilization: FAIL starting utilization' \
	  -- $(MAKE) --no-print-directory slice-utilization CHECKS_CPUS=$(NEGATIVE_CPU) \
	  CHECKS_BUILD=$(NEGATIVE_BUILD)/slice-utilization/check BUILD=$(NEGATIVE_UTILIZATION)

# Antennas on the GDS: an inverter with 300 um of Metal1 on its input and no diode
# Antennas at a block's pins: a small block whose pin 'bad' reaches an inverter
# without a diode, beside a pin 'good' with one
negative-antenna-pins:
	@mkdir -p $(NEGATIVE_BUILD)/antenna-pins
	$(PYTHON_EXE) tests/negative/antenna_pin_block.py --cells $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	  --gds $(NEGATIVE_BUILD)/antenna-pins/pin_block.gds --def $(NEGATIVE_BUILD)/antenna-pins/pin_block.def \
	  --lef $(NEGATIVE_BUILD)/antenna-pins/pin_block.lef
	$(call negative_run,antenna-pins) \
	  --expect '^antenna_pins: pin bad: joins no diode on its layer' \
	  --expect '^antenna_pins: FAIL 2 gate polygons inside the block and 1 pins' \
	  -- taskset -c $(NEGATIVE_CPU) $(PYTHON_EXE) -B scripts/antenna_pins.py --threads 1 \
	  --gds $(NEGATIVE_BUILD)/antenna-pins/pin_block.gds --top pin_block --def $(NEGATIVE_BUILD)/antenna-pins/pin_block.def \
	  --lef $(NEGATIVE_BUILD)/antenna-pins/pin_block.lef --cells $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds --out $(NEGATIVE_BUILD)/antenna-pins/check

negative-antenna-gds:
	@mkdir -p $(NEGATIVE_BUILD)/antenna-gds
	$(PYTHON_EXE) tests/negative/antenna_wire.py --cells $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	  --output $(NEGATIVE_BUILD)/antenna-gds/antenna_wire.gds
	$(call negative_run,antenna-gds) \
	  --expect '^antenna_gds: gate at \(0\.72, 0\.96\): 7 markers, at most 410\.3 \(Ant\.b_TopMetal2\)' \
	  --expect '^antenna_gds: FAIL 14 markers on 2 gates' \
	  -- taskset -c $(NEGATIVE_CPU) $(PYTHON) -B scripts/antenna_gds.py --threads 1 \
	  --gds $(NEGATIVE_BUILD)/antenna-gds/antenna_wire.gds --top antenna_wire --out $(NEGATIVE_BUILD)/antenna-gds/check

# TopMetal2 beside wide lines: two 16 um lines 3 um apart over 2000 um
negative-tm2-wide-space:
	@mkdir -p $(NEGATIVE_BUILD)/tm2-wide-space
	$(PYTHON_EXE) tests/negative/topmetal_space.py --output $(NEGATIVE_BUILD)/tm2-wide-space/topmetal_space.gds
	$(call negative_run,tm2-wide-space) \
	  --expect '^tm2_wide_space: marker TM2.bR: polygon: \(0,16;0,19;2000,19;2000,16\)' \
	  --expect '^tm2_wide_space: FAIL 1 markers' \
	  -- $(MAKE) --no-print-directory tm2-wide-space CHECKS_CPUS=$(NEGATIVE_CPU) CHECKS_BUILD=$(NEGATIVE_BUILD)/tm2-wide-space/check \
	  TM2_GDS=$(NEGATIVE_BUILD)/tm2-wide-space/topmetal_space.gds TM2_TOP=topmetal_space

# Latency: the workload log with its figure raised to 61 cycles
NEGATIVE_WORKLOAD_LOG = $(NEGATIVE_BUILD)/latency/run/bench/run.test=workload.log
negative-latency:
	$(call negative_source,'$(NEGATIVE_CHIP_RUN)/bench/run.test=workload.log')
	@mkdir -p $(dir $(NEGATIVE_WORKLOAD_LOG))
	sed -E 's/^FIGURE latency_cycles [0-9]+$$/FIGURE latency_cycles 61/' \
	  '$(NEGATIVE_CHIP_RUN)/bench/run.test=workload.log' > '$(NEGATIVE_WORKLOAD_LOG)'
	@test $$(grep -c '^FIGURE latency_cycles 61$$' '$(NEGATIVE_WORKLOAD_LOG)') -eq 1 || \
	  { echo "negative: no latency figure in the workload log"; exit 1; }
	$(call negative_run,latency) \
	  --expect '^latency: FAIL alignment-buffer read to output pins 61 core_clk cycles' \
	  -- $(MAKE) --no-print-directory latency CHECKS_BUILD=$(NEGATIVE_BUILD)/latency/check \
	  CHECKS_LATENCY_RUN=$(NEGATIVE_BUILD)/latency/run

# Write the chip netlist with one pin connected elsewhere, then run a simulation on it
# $(1) is the case, $(2) the instance, $(3) its pin, $(4) the new connection.
define negative_netlist
	$(call negative_source,$(NEGATIVE_CHIP_RUN)/layout/final.v)
	@mkdir -p $(NEGATIVE_BUILD)/$(1)
	$(PYTHON) -B tests/negative/rewire.py --instance '$(2)' --pin $(3) --net "$(4)" \
	  $(NEGATIVE_CHIP_RUN)/layout/final.v $(NEGATIVE_BUILD)/$(1)/chip.v
endef
negative_sim = -- $(MAKE) --no-print-directory $(1) SIM_CPU=$(NEGATIVE_CPU) SIM_BUILD=$(NEGATIVE_BUILD)/$(1)/sim \
  SIM_CHIP_NETLIST=$(NEGATIVE_BUILD)/$(1)/chip.v SIM_SLICE_NETLIST=$(NEGATIVE_SLICE_RUN)/layout/final.v

# Scan shift: one flop of spine chain 1 held in reset
# The netlist trace does not look at resets, so the chain traces clean and
# only the simulation can find the stuck bit.
negative-scan-shift:
	$(call negative_netlist,scan-shift,u_spine.u_farrow.mu_1[4]$$_DFF_P_,RESET_B,1'b0)
	$(call negative_run,scan-shift) \
	  --expect '^scan chains: spine\.1 .* traced$$' \
	  --expect '^scan_shift: spine\.1 FAIL' \
	  $(call negative_sim,scan-shift)

# Four-state reset: an unknown on the data input of a frame control flop
negative-four-state:
	$(call negative_netlist,four-state,u_spine.u_sequencer.frame_sample[0]$$_DFFE_PN0P_,D,1'bx)
	$(call negative_run,four-state) \
	  --expect '^four_state: FAIL at .*control flop u_spine\.u_sequencer\.frame_sample\[0\]\S* is x' \
	  $(call negative_sim,four-state)

# Reset paths: the store access registers cleared by the core reset again
# The case reads a copy of the RTL and needs no flow database.
NEGATIVE_RESET_RTL = $(NEGATIVE_BUILD)/reset-paths/rtl
negative-reset-paths:
	@rm -rf $(NEGATIVE_RESET_RTL)
	@mkdir -p $(NEGATIVE_RESET_RTL)
	cp -r rtl/. $(NEGATIVE_RESET_RTL)
	sed -i -E 's/^(  always_ff @\(posedge core_clk or negedge )store_rst_n\)/\1core_rst_n)/; s/^(    if \(!)store_rst_n\)/\1core_rst_n)/' \
	  $(NEGATIVE_RESET_RTL)/control/dbf_registers.sv
	@test $$(diff rtl/control/dbf_registers.sv $(NEGATIVE_RESET_RTL)/control/dbf_registers.sv | grep -c '^>') -eq 2 || \
	  { echo "negative: the store access registers' reset was not found in rtl/control/dbf_registers.sv"; exit 1; }
	$(call negative_run,reset-paths) \
	  --expect '^reset_paths: FAIL 11 of 11 enable and address pins of the tracker store follow rst_n' \
	  --expect '^reset_paths: FAIL \S+ A_MEN follows rst_n' \
	  --expect '^reset_paths: +u_spine\.u_control\.store_word\[0\] <- \$$_DFF_PN0_ pin R' \
	  -- $(MAKE) --no-print-directory reset-paths RESET_PATHS_RTL=$(NEGATIVE_RESET_RTL) \
	  RESET_PATHS_BUILD=$(NEGATIVE_BUILD)/reset-paths/check RESET_PATHS_CPU=$(NEGATIVE_CPU)

# Measurements document from the sign-off runs and the own checks
# The runs and commits named are those that made the data read. The commits
# are held to the source files that each sign-off run read.
MEASURE_CHECKS ?= $(BUILD)/checks
MEASURE_CHECKS_RUN ?= chip-route-18
MEASURE_CHECKS_COMMIT ?= 7b48be4
MEASURE_CHIP ?= $(BUILD)/signoff/chip
MEASURE_CHIP_RUN ?= chip-route-18
MEASURE_CHIP_COMMIT ?= 7b48be4
MEASURE_SLICE ?= $(BUILD)/signoff/slice
MEASURE_SLICE_RUN ?= chip-route-17
MEASURE_SLICE_COMMIT ?= fac49aa

.PHONY: measurements
measurements:
	$(PYTHON) -B scripts/measurements.py --checks $(MEASURE_CHECKS) \
	  --checks-run $(MEASURE_CHECKS_RUN) --checks-commit $(MEASURE_CHECKS_COMMIT) \
	  --chip $(MEASURE_CHIP) --chip-run $(MEASURE_CHIP_RUN) --chip-commit $(MEASURE_CHIP_COMMIT) \
	  --slice $(MEASURE_SLICE) --slice-run $(MEASURE_SLICE_RUN) --slice-commit $(MEASURE_SLICE_COMMIT) \
	  --out doc/measurements.rst
