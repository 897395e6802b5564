# Slice flow

SLICE_BUILD ?= $(BUILD)/slice
SLICE_FLOW = flow/slice
SLICE_STAGES = $(abspath $(SLICE_FLOW))

# Six threads at every stage
NUM_CORES := 6
PYTHON_EXE ?= python3
export PYTHON_EXE

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) PROJECT_ROOT=$(CURDIR) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(abspath $(SLICE_BUILD)) RESULTS_DIR=$(abspath $(SLICE_BUILD)) \
  LOG_DIR=$(abspath $(SLICE_BUILD))/logs REPORTS_DIR=$(abspath $(SLICE_BUILD))/reports \
  OBJECTS_DIR=$(abspath $(SLICE_BUILD))/objects

# Run one OpenROAD stage with its log and elapsed time
define slice_stage
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	@echo "slice: stage $(1)"
	@start=$$(date +%s); \
	SLICE_BUILD=$(abspath $(SLICE_BUILD)) PROJECT_ROOT=$(CURDIR) \
	  openroad -no_init -exit -threads $(NUM_CORES) -log $(SLICE_BUILD)/logs/$(1).log \
	  $(SLICE_STAGES)/$(1).tcl || exit 1; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "slice: stage $(1) took $$elapsed s" | tee -a $(SLICE_BUILD)/reports/times.txt
endef

SLICE_COMMON = $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/open.tcl constraints/slice_func.sdc

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-check early-slice slice-image slice-clean

$(SLICE_BUILD)/1_synth.odb: $(SLICE_FLOW)/config.mk constraints/slice_func.sdc $(wildcard rtl/common/*.sv rtl/slice/*.sv)
	@mkdir -p $(SLICE_BUILD)/reports
	@echo "slice: stage synth"
	@start=$$(date +%s); \
	$(SLICE_ORFS) synth || exit 1; \
	echo "slice: stage synth took $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_BUILD)/reports/times.txt

$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_BUILD)/1_synth.odb $(SLICE_FLOW)/floorplan.tcl $(SLICE_COMMON)
	$(call slice_stage,floorplan)

$(SLICE_BUILD)/2_2_pdn.odb: $(SLICE_BUILD)/2_1_floorplan.odb $(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON)
	$(call slice_stage,pdn)

$(SLICE_BUILD)/3_1_global_place.odb: $(SLICE_BUILD)/2_2_pdn.odb $(SLICE_FLOW)/global_place.tcl $(SLICE_COMMON)
	$(call slice_stage,global_place)

$(SLICE_BUILD)/3_2_scan.odb: $(SLICE_BUILD)/3_1_global_place.odb $(SLICE_FLOW)/scan_chains.tcl $(SLICE_COMMON)
	$(call slice_stage,scan_chains)

$(SLICE_BUILD)/3_3_resize.odb: $(SLICE_BUILD)/3_2_scan.odb $(SLICE_FLOW)/resize.tcl $(SLICE_COMMON)
	$(call slice_stage,resize)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/3_3_resize.odb $(SLICE_FLOW)/detail_place.tcl $(SLICE_COMMON)
	$(call slice_stage,detail_place)

slice-synth: $(SLICE_BUILD)/1_synth.odb
slice-floorplan: $(SLICE_BUILD)/2_1_floorplan.odb
slice-pdn: $(SLICE_BUILD)/2_2_pdn.odb
slice-place: $(SLICE_BUILD)/3_place.odb slice-check

# Hold the placed slice to the floorplan and scan targets
slice-check: $(SLICE_BUILD)/3_place.odb
	SLICE_BUILD=$(abspath $(SLICE_BUILD)) PROJECT_ROOT=$(CURDIR) \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_slice_floorplan.tcl

# Constraints and taps of the placed slice
early-slice: $(SLICE_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/slice.toml --early $(SLICE_BUILD)/3_place.odb

slice-image: $(SLICE_BUILD)/3_place.odb $(SLICE_FLOW)/image.tcl $(SLICE_FLOW)/image.py
	$(call slice_stage,image)

slice-clean:
	rm -rf $(SLICE_BUILD)
