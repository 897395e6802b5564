# Chip flow

CHIP_BUILD ?= $(BUILD)/chip
CHIP_FLOW = flow/chip
CHIP_STAGES = $(abspath $(CHIP_FLOW))

# Four threads, pinned to four cores
CHIP_CORES := 4
CHIP_CPUS ?= 4-7
CHIP_PIN = taskset -c $(CHIP_CPUS)

# Slice views from the slice flow; a dry run may name others
SLICE_VIEWS ?= $(abspath $(BUILD)/slice)
export SLICE_LEF ?= $(SLICE_VIEWS)/dbf_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/dbf_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)/dbf_slice_fast.lib
export SLICE_LIB_TYP ?= $(SLICE_VIEWS)/dbf_slice_typ.lib

CHIP_ORFS = $(CHIP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CHIP_FLOW)/config.mk) PROJECT_ROOT=$(CURDIR) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CHIP_CORES) \
  WORK_HOME=$(abspath $(CHIP_BUILD)) RESULTS_DIR=$(abspath $(CHIP_BUILD)) \
  LOG_DIR=$(abspath $(CHIP_BUILD))/logs REPORTS_DIR=$(abspath $(CHIP_BUILD))/reports \
  OBJECTS_DIR=$(abspath $(CHIP_BUILD))/objects

# Run one OpenROAD stage with its log and elapsed time
define chip_stage
	@mkdir -p $(CHIP_BUILD)/logs $(CHIP_BUILD)/reports
	@echo "chip: stage $(1)"
	@start=$$(date +%s); \
	CHIP_BUILD=$(abspath $(CHIP_BUILD)) PROJECT_ROOT=$(CURDIR) \
	  $(CHIP_PIN) openroad -no_init -exit -threads $(CHIP_CORES) -log $(CHIP_BUILD)/logs/$(1).log \
	  $(CHIP_STAGES)/$(1).tcl || exit 1; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "chip: stage $(1) took $$elapsed s" | tee -a $(CHIP_BUILD)/reports/times.txt
endef

CHIP_COMMON = $(CHIP_FLOW)/settings.tcl $(CHIP_FLOW)/open.tcl

.PHONY: chip-synth chip-floorplan chip-pad-ring chip-macro-place chip-pdn chip-global-place chip-place chip-check \
  early-chip chip-image chip-clean

$(CHIP_BUILD)/1_synth.odb: $(CHIP_FLOW)/config.mk constraints/chip_func.sdc $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_TYP) $(SLICE_LIB_FAST) \
  $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/control/*.sv rtl/spine/*.sv rtl/chip/*.sv)
	@mkdir -p $(CHIP_BUILD)/reports
	@echo "chip: stage synth"
	@rm -f $(CHIP_BUILD)/1_1_yosys_canonicalize.rtlil $(CHIP_BUILD)/1_2_yosys.v
	@start=$$(date +%s); \
	$(CHIP_ORFS) synth || exit 1; \
	echo "chip: stage synth took $$(( $$(date +%s) - start )) s" | tee -a $(CHIP_BUILD)/reports/times.txt

$(CHIP_BUILD)/2_1_floorplan.odb: $(CHIP_BUILD)/1_synth.odb $(CHIP_FLOW)/floorplan.tcl $(CHIP_COMMON)
	$(call chip_stage,floorplan)

$(CHIP_BUILD)/2_2_pad_ring.odb: $(CHIP_BUILD)/2_1_floorplan.odb $(CHIP_FLOW)/pad_ring.tcl $(CHIP_COMMON)
	$(call chip_stage,pad_ring)

$(CHIP_BUILD)/2_3_macro_place.odb: $(CHIP_BUILD)/2_2_pad_ring.odb $(CHIP_FLOW)/macro_place.tcl $(CHIP_COMMON)
	$(call chip_stage,macro_place)

$(CHIP_BUILD)/2_4_pdn.odb: $(CHIP_BUILD)/2_3_macro_place.odb $(CHIP_FLOW)/pdn.tcl $(CHIP_COMMON)
	$(call chip_stage,pdn)

$(CHIP_BUILD)/3_1_global_place.odb: $(CHIP_BUILD)/2_4_pdn.odb $(CHIP_FLOW)/global_place.tcl $(CHIP_COMMON) \
  constraints/chip_func.sdc
	$(call chip_stage,global_place)

$(CHIP_BUILD)/3_place.odb: $(CHIP_BUILD)/3_1_global_place.odb $(CHIP_FLOW)/place.tcl $(CHIP_COMMON) constraints/chip_func.sdc
	$(call chip_stage,place)

chip-synth: $(CHIP_BUILD)/1_synth.odb
chip-floorplan: $(CHIP_BUILD)/2_1_floorplan.odb
chip-pad-ring: $(CHIP_BUILD)/2_2_pad_ring.odb
chip-macro-place: $(CHIP_BUILD)/2_3_macro_place.odb
chip-pdn: $(CHIP_BUILD)/2_4_pdn.odb
chip-global-place: $(CHIP_BUILD)/3_1_global_place.odb
chip-place: $(CHIP_BUILD)/3_place.odb chip-check

# Hold the placed chip to the floorplan targets
chip-check: $(CHIP_BUILD)/3_place.odb
	CHIP_BUILD=$(abspath $(CHIP_BUILD)) PROJECT_ROOT=$(CURDIR) \
	  $(CHIP_PIN) openroad -no_init -exit -threads $(CHIP_CORES) scripts/check_chip_floorplan.tcl

# Constraints of the placed chip
early-chip: $(CHIP_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/chip.toml --early $(CHIP_BUILD)/3_place.odb

# Draw the placed chip without a display
chip-image: export QT_QPA_PLATFORM := offscreen
chip-image: $(CHIP_BUILD)/3_place.odb
	$(call chip_stage,image)

chip-clean:
	rm -rf $(CHIP_BUILD)
