# Own timing and measurement checks

CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_CPUS ?= 12
CHECKS_PIN = taskset -c $(CHECKS_CPUS)
CHECKS_STA = $(CHECKS_PIN) sta -no_init -no_splash -threads 1 -exit
CHECKS_OPENROAD = $(CHECKS_PIN) openroad -no_init -no_splash -threads 1 -exit

# Levels to measure
# The checks read the final netlists and extracted parasitics of both levels'
# sign-off runs. With CHECKS_DATA = placed they read netlists written from the
# placed databases instead, without parasitics, which serves only while
# nothing is routed.
CHECKS_DATA ?= routed
CHECKS_SLICE_RUN ?= $(BUILD)/signoff/slice
CHECKS_CHIP_RUN ?= $(BUILD)/signoff/chip
ifeq ($(CHECKS_DATA),placed)
CHECKS_SLICE_NETLIST = $(CHECKS_BUILD)/placed/slice.v
CHECKS_CHIP_NETLIST = $(CHECKS_BUILD)/placed/chip.v
CHECKS_PARASITICS = none
CHECKS_NETLISTS = checks-placed-netlists
else
CHECKS_SLICE_NETLIST = $(CHECKS_SLICE_RUN)/layout/final.v
CHECKS_CHIP_NETLIST = $(CHECKS_CHIP_RUN)/layout/final.v
CHECKS_PARASITICS = extracted
CHECKS_NETLISTS =
endif
CHECKS_ENV = SLICE_NETLIST=$(CHECKS_SLICE_NETLIST) CHIP_NETLIST=$(CHECKS_CHIP_NETLIST) \
  SLICE_PARASITICS=$(CHECKS_SLICE_RUN)/parasitics CHIP_PARASITICS=$(CHECKS_CHIP_RUN)/parasitics \
  CHECK_PARASITICS=$(CHECKS_PARASITICS)
CHECKS_CORNER_NAMES = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: checks checks-placed-netlists flat-timing clock-trees capture-skew output-lane-skew slice-utilization latency \
  antenna-gds antenna-gds-slice antenna-gds-chip antenna-pins-slice tm2-wide-space

checks: flat-timing clock-trees capture-skew output-lane-skew slice-utilization latency antenna-gds antenna-pins-slice \
  tm2-wide-space

# Write both levels' netlists from their placed databases
checks-placed-netlists:
	@mkdir -p $(CHECKS_BUILD)/placed
	PLACED_DB=$(BUILD)/slice/3_place.odb PLACED_NETLIST=$(CHECKS_BUILD)/placed/slice.v \
	  $(CHECKS_OPENROAD) scripts/placed_netlist.tcl
	PLACED_DB=$(BUILD)/chip/3_place.odb PLACED_NETLIST=$(CHECKS_BUILD)/placed/chip.v \
	  $(CHECKS_OPENROAD) scripts/placed_netlist.tcl

# Run an STA script in one session for each corner
# Every corner runs even after a miss, and tables of an earlier run are removed
# first so that a failed session leaves none behind.
define checks_sta
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@rm -f $(CHECKS_BUILD)/$(1)/*.txt
	@status=0; \
	for corner in $(2); do \
	  echo "$(1): $$corner corner, $(CHECKS_DATA) data"; \
	  env $(CHECKS_ENV) CHECK_CORNER=$$corner CHECK_OUT=$(abspath $(CHECKS_BUILD)/$(1)) \
	    $(CHECKS_STA) scripts/$(1).tcl 2>&1 | tee $(CHECKS_BUILD)/$(1)/$$corner.log; \
	  result=$${PIPESTATUS[0]}; \
	  if [ $$result -ne 0 ]; then echo "$(1): FAIL at the $$corner corner (exit $$result)"; status=1; fi; \
	done; \
	exit $$status
endef

# Flat setup at the slow corner and hold at the slow and fast corners
flat-timing: $(CHECKS_NETLISTS)
	$(call checks_sta,flat_timing,slow fast)

# Insertion and skew of core_clk and each rx_clk at every corner
clock-trees: $(CHECKS_NETLISTS)
	$(call checks_sta,clock_trees,slow typ fast)

# Capture skew of each lane across bits, edges and corners, at most 1.2 ns
capture-skew: $(CHECKS_NETLISTS)
	$(call checks_sta,capture_skew,slow typ fast)
	set -o pipefail; tclsh scripts/spread.tcl capture_skew 1.2 \
	  $(CHECKS_CORNER_NAMES:%=$(CHECKS_BUILD)/capture_skew/%.txt) | tee $(CHECKS_BUILD)/capture_skew/spread.log

# Output lane skew across each lane's pins and corners against its tx_clk, at most 1.0 ns
output-lane-skew: $(CHECKS_NETLISTS)
	$(call checks_sta,output_lane_skew,slow typ fast)
	set -o pipefail; tclsh scripts/spread.tcl output_lane_skew 1.0 \
	  $(CHECKS_CORNER_NAMES:%=$(CHECKS_BUILD)/output_lane_skew/%.txt) | tee $(CHECKS_BUILD)/output_lane_skew/spread.log

# Starting and final utilization of the slice
slice-utilization:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; SLICE_BUILD=$(BUILD)/slice $(CHECKS_OPENROAD) scripts/slice_utilization.tcl \
	  | tee $(CHECKS_BUILD)/slice_utilization.log

# Antennas on the GDS, the metal and gates inside the macros included, with a
# driver or diode counted only from the metal that joins it
# The chip's run takes about half an hour on four threads.
ANTENNA_GDS_CPUS ?= 11-14
ANTENNA_GDS_THREADS := $(shell taskset -c $(ANTENNA_GDS_CPUS) nproc 2>/dev/null)
ANTENNA_GDS = taskset -c $(ANTENNA_GDS_CPUS) $(PYTHON) -B scripts/antenna_gds.py --threads $(ANTENNA_GDS_THREADS)

antenna-gds: antenna-gds-slice antenna-gds-chip

antenna-gds-slice:
	@mkdir -p $(CHECKS_BUILD)/antenna-gds/slice
	set -o pipefail; $(ANTENNA_GDS) --gds $(BUILD)/slice/6_final.gds --top dbf_slice \
	  --out $(CHECKS_BUILD)/antenna-gds/slice | tee $(CHECKS_BUILD)/antenna-gds/slice.log

antenna-gds-chip:
	@mkdir -p $(CHECKS_BUILD)/antenna-gds/chip
	set -o pipefail; $(ANTENNA_GDS) --gds $(BUILD)/chip/6_final.gds --top dbf_chip \
	  --out $(CHECKS_BUILD)/antenna-gds/chip | tee $(CHECKS_BUILD)/antenna-gds/chip.log

# Antennas of the slice's input pins, with the chip's wire drawn on each pin
# on its layer and every layer above, and a gate of the chip at its end where
# the slice's abstract claims diffusion at the pin
STDCELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
antenna-pins-slice:
	@mkdir -p $(CHECKS_BUILD)/antenna-pins/slice
	set -o pipefail; taskset -c $(ANTENNA_GDS_CPUS) $(PYTHON_EXE) -B scripts/antenna_pins.py \
	  --gds $(BUILD)/slice/6_final.gds --top dbf_slice --def $(BUILD)/slice/6_final.def \
	  --lef $(BUILD)/slice/views/dbf_slice.lef --cells $(STDCELL_GDS) \
	  --threads $(ANTENNA_GDS_THREADS) --out $(CHECKS_BUILD)/antenna-pins/slice | tee $(CHECKS_BUILD)/antenna-pins/slice.log

# TopMetal2 space beside wide lines on a GDS (the kit's rule TM2.bR)
TM2_GDS ?= $(BUILD)/chip/6_final.gds
TM2_TOP ?= dbf_chip
TM2_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
tm2-wide-space:
	@mkdir -p $(CHECKS_BUILD)/tm2-wide-space
	@test -f $(TM2_GDS) || { echo "tm2_wide_space: FAIL no GDS $(TM2_GDS)"; exit 1; }
	rm -f $(CHECKS_BUILD)/tm2-wide-space/markers.lyrdb
	set -o pipefail; $(CHECKS_PIN) klayout -b -r scripts/tm2_wide_space.drc -rd input=$(abspath $(TM2_GDS)) \
	  -rd topcell=$(TM2_TOP) -rd report=$(abspath $(CHECKS_BUILD))/tm2-wide-space/markers.lyrdb -rd rules=$(TM2_RULES) \
	  | tee $(CHECKS_BUILD)/tm2-wide-space/klayout.log
	set -o pipefail; $(PYTHON) -B scripts/lyrdb_markers.py tm2_wide_space $(CHECKS_BUILD)/tm2-wide-space/markers.lyrdb \
	  | tee $(CHECKS_BUILD)/tm2-wide-space/markers.log

# Latency from the chip testbench's workload run
CHECKS_LATENCY_RUN ?= $(CHECKS_CHIP_RUN)
latency:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; tclsh scripts/latency.tcl $(CHECKS_LATENCY_RUN) | tee $(CHECKS_BUILD)/latency.log

# Reset paths into the tracker store, on the RTL
# The chip's RTL is read as its synthesis reads it, with test_mode and scan_en
# held low, and traced from the rst_n pin through logic and through the
# asynchronous set and clear of flops.
RESET_PATHS_RTL ?= rtl
RESET_PATHS_BUILD ?= $(BUILD)/reset_paths
RESET_PATHS_CPU ?= 13
RESET_PATHS_PIN = taskset -c $(RESET_PATHS_CPU)

.PHONY: reset-paths
reset-paths:
	@mkdir -p $(RESET_PATHS_BUILD)
	@rm -f $(RESET_PATHS_BUILD)/chip.json
	@echo "reset_paths: reading the RTL in $(RESET_PATHS_RTL) with test_mode and scan_en low"
	@RESET_PATHS_RTL=$(RESET_PATHS_RTL) RESET_PATHS_JSON=$(RESET_PATHS_BUILD)/chip.json \
	  $(RESET_PATHS_PIN) yosys -q -l $(RESET_PATHS_BUILD)/yosys.log -c scripts/reset_paths.tcl || \
	  { echo "reset_paths: FAIL the netlist was not written (log $(RESET_PATHS_BUILD)/yosys.log)"; exit 1; }
	set -o pipefail; $(RESET_PATHS_PIN) $(PYTHON) -B scripts/reset_paths.py $(RESET_PATHS_BUILD)/chip.json \
	  | tee $(RESET_PATHS_BUILD)/reset_paths.log
