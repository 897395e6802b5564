# Chip flow

CHIP_BUILD ?= $(BUILD)/chip
CHIP_FLOW = flow/chip
CHIP_STAGES = $(abspath $(CHIP_FLOW))

# Four threads, pinned to four cores
CHIP_CORES := 4
CHIP_CPUS ?= 4-7
CHIP_PIN = taskset -c $(CHIP_CPUS)

# Slice views from the slice flow
SLICE_VIEWS ?= $(abspath $(BUILD)/slice/views)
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

# Stamp the content of a stage's inputs
# A stage depends on its stamp alone, which holds the md5 of the stage's inputs
# and is rewritten only when that sum changes. Each stamp also sums the stamp of
# the stage before, so a changed file reruns its stage and every later one, and
# a new date on an unchanged file reruns nothing.
CHIP_STAMPS = $(CHIP_BUILD)/stamps

$(CHIP_STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "chip: inputs of $* changed"; mv $@.new $@; fi

FORCE:

CHIP_COMMON = $(CHIP_FLOW)/settings.tcl $(CHIP_FLOW)/open.tcl constraints/chip_func.sdc

.PHONY: chip-synth chip-floorplan chip-pad-ring chip-macro-place chip-pdn chip-global-place chip-place chip-check \
  early-chip chip-image chip-clean

# Synthesis
# The flow's own targets go by date, so its outputs are removed to make it run.
# Every later stage reads the slice views, which this stamp covers.
$(CHIP_STAMPS)/1_synth.md5: $(CHIP_FLOW)/config.mk $(CHIP_FLOW)/synth_canonicalize.tcl constraints/chip_func.sdc \
  $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_TYP) $(SLICE_LIB_FAST) \
  $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/control/*.sv rtl/spine/*.sv rtl/chip/*.sv)

$(CHIP_BUILD)/1_synth.odb: $(CHIP_STAMPS)/1_synth.md5
	@mkdir -p $(CHIP_BUILD)/reports
	@echo "chip: stage synth"
	@rm -f $(CHIP_BUILD)/1_1_yosys_canonicalize.rtlil $(CHIP_BUILD)/1_2_yosys.v
	@start=$$(date +%s); \
	$(CHIP_ORFS) synth || exit 1; \
	echo "chip: stage synth took $$(( $$(date +%s) - start )) s" | tee -a $(CHIP_BUILD)/reports/times.txt

# Floorplan, pad ring, macros and power grid
$(CHIP_STAMPS)/2_1_floorplan.md5: $(CHIP_FLOW)/floorplan.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/1_synth.md5
$(CHIP_BUILD)/2_1_floorplan.odb: $(CHIP_STAMPS)/2_1_floorplan.md5 | $(CHIP_BUILD)/1_synth.odb
	$(call chip_stage,floorplan)

$(CHIP_STAMPS)/2_2_pad_ring.md5: $(CHIP_FLOW)/pad_ring.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/2_1_floorplan.md5
$(CHIP_BUILD)/2_2_pad_ring.odb: $(CHIP_STAMPS)/2_2_pad_ring.md5 | $(CHIP_BUILD)/2_1_floorplan.odb
	$(call chip_stage,pad_ring)

$(CHIP_STAMPS)/2_3_macro_place.md5: $(CHIP_FLOW)/macro_place.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/2_2_pad_ring.md5
$(CHIP_BUILD)/2_3_macro_place.odb: $(CHIP_STAMPS)/2_3_macro_place.md5 | $(CHIP_BUILD)/2_2_pad_ring.odb
	$(call chip_stage,macro_place)

$(CHIP_STAMPS)/2_4_pdn.md5: $(CHIP_FLOW)/pdn.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/2_3_macro_place.md5
$(CHIP_BUILD)/2_4_pdn.odb: $(CHIP_STAMPS)/2_4_pdn.md5 | $(CHIP_BUILD)/2_3_macro_place.odb
	$(call chip_stage,pdn)

# Placement
$(CHIP_STAMPS)/3_1_global_place.md5: $(CHIP_FLOW)/global_place.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/2_4_pdn.md5
$(CHIP_BUILD)/3_1_global_place.odb: $(CHIP_STAMPS)/3_1_global_place.md5 | $(CHIP_BUILD)/2_4_pdn.odb
	$(call chip_stage,global_place)

$(CHIP_STAMPS)/3_place.md5: $(CHIP_FLOW)/place.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/3_1_global_place.md5
$(CHIP_BUILD)/3_place.odb: $(CHIP_STAMPS)/3_place.md5 | $(CHIP_BUILD)/3_1_global_place.odb
	$(call chip_stage,place)

chip-synth: $(CHIP_BUILD)/1_synth.odb
chip-floorplan: $(CHIP_BUILD)/2_1_floorplan.odb
chip-pad-ring: $(CHIP_BUILD)/2_2_pad_ring.odb
chip-macro-place: $(CHIP_BUILD)/2_3_macro_place.odb
chip-pdn: $(CHIP_BUILD)/2_4_pdn.odb
chip-global-place: $(CHIP_BUILD)/3_1_global_place.odb
chip-place: chip-check

# Hold the placed chip to the floorplan targets
$(CHIP_STAMPS)/place_check.md5: scripts/check_chip_floorplan.tcl $(CHIP_STAMPS)/3_place.md5
$(CHIP_BUILD)/reports/place_check.txt: $(CHIP_STAMPS)/place_check.md5 | $(CHIP_BUILD)/3_place.odb
	set -o pipefail; CHIP_BUILD=$(abspath $(CHIP_BUILD)) PROJECT_ROOT=$(CURDIR) \
	  $(CHIP_PIN) openroad -no_init -exit -threads $(CHIP_CORES) scripts/check_chip_floorplan.tcl | tee $@.new
	@mv $@.new $@

chip-check: $(CHIP_BUILD)/reports/place_check.txt

# Constraints of the placed chip
early-chip: $(CHIP_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/chip.toml --early $(CHIP_BUILD)/3_place.odb

# Draw the placed chip without a display
$(CHIP_STAMPS)/image.md5: $(CHIP_FLOW)/image.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/3_place.md5
$(CHIP_BUILD)/3_place.png: export QT_QPA_PLATFORM := offscreen
$(CHIP_BUILD)/3_place.png: $(CHIP_STAMPS)/image.md5 | $(CHIP_BUILD)/3_place.odb
	$(call chip_stage,image)

chip-image: $(CHIP_BUILD)/3_place.png

chip-clean:
	rm -rf $(CHIP_BUILD)
