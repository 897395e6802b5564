# Slice flow

SLICE_BUILD ?= $(BUILD)/slice
SLICE_FLOW = flow/slice
SLICE_STAGES = $(abspath $(SLICE_FLOW))
SLICE_STAMPS = $(SLICE_BUILD)/stamps

# Four threads at every stage, pinned to four cores
NUM_CORES := 4
SLICE_CPUS ?= 0-3
SLICE_PIN = taskset -c $(SLICE_CPUS)
PYTHON_EXE ?= python3
export PYTHON_EXE

SLICE_ORFS = $(SLICE_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) PROJECT_ROOT=$(CURDIR) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(abspath $(SLICE_BUILD)) RESULTS_DIR=$(abspath $(SLICE_BUILD)) \
  LOG_DIR=$(abspath $(SLICE_BUILD))/logs REPORTS_DIR=$(abspath $(SLICE_BUILD))/reports \
  OBJECTS_DIR=$(abspath $(SLICE_BUILD))/objects

# Run one OpenROAD stage, at one corner if given, with its log and elapsed time
define slice_stage
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	@echo "slice: stage $(1)$(2:%= %)"
	@start=$$(date +%s); \
	SLICE_BUILD=$(abspath $(SLICE_BUILD)) PROJECT_ROOT=$(CURDIR) SLICE_CORNER=$(2) \
	  $(SLICE_PIN) openroad -no_init -exit -threads $(NUM_CORES) -log $(SLICE_BUILD)/logs/$(1)$(2:%=_%).log \
	  $(SLICE_STAGES)/$(1).tcl || exit 1; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "slice: stage $(1)$(2:%= %) took $$elapsed s" | tee -a $(SLICE_BUILD)/reports/times.txt
endef

# Stamp the content of a stage's inputs
# A stage depends on its stamp alone, which holds the md5 of the stage's inputs
# and is rewritten only when that sum changes. A new date on an unchanged file
# then reruns nothing, and a changed file reruns its stage and every later one,
# since each stamp also sums the stamp of the stage before.
define slice_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "slice: inputs of $* changed"; mv $@.new $@; fi
endef

$(SLICE_STAMPS)/%.md5: FORCE
	$(slice_stamp)

FORCE:

SLICE_COMMON = $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/open.tcl constraints/slice_func.sdc

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-check slice-final-check slice-cts slice-route slice-final slice-signoff \
  slice-views slice-final-image early-slice slice-image slice-clean

# Synthesis
# The flow's own targets go by date, so its outputs are removed to make it run.
$(SLICE_STAMPS)/1_synth.md5: $(SLICE_FLOW)/config.mk constraints/slice_func.sdc $(wildcard rtl/common/*.sv rtl/slice/*.sv)

$(SLICE_BUILD)/1_synth.odb: $(SLICE_STAMPS)/1_synth.md5
	@mkdir -p $(SLICE_BUILD)/reports
	@echo "slice: stage synth"
	@rm -f $(SLICE_BUILD)/1_1_yosys_canonicalize.rtlil $(SLICE_BUILD)/1_2_yosys.v
	@start=$$(date +%s); \
	$(SLICE_ORFS) synth || exit 1; \
	echo "slice: stage synth took $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_BUILD)/reports/times.txt

# Floorplan and power grid
$(SLICE_STAMPS)/2_1_floorplan.md5: $(SLICE_FLOW)/floorplan.tcl $(SLICE_COMMON) $(SLICE_STAMPS)/1_synth.md5
$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_STAMPS)/2_1_floorplan.md5 | $(SLICE_BUILD)/1_synth.odb
	$(call slice_stage,floorplan)

$(SLICE_STAMPS)/2_2_pdn.md5: $(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON) $(SLICE_STAMPS)/2_1_floorplan.md5
$(SLICE_BUILD)/2_2_pdn.odb: $(SLICE_STAMPS)/2_2_pdn.md5 | $(SLICE_BUILD)/2_1_floorplan.odb
	$(call slice_stage,pdn)

# Placement, scan chains and repair
$(SLICE_STAMPS)/3_1_global_place.md5: $(SLICE_FLOW)/global_place.tcl $(SLICE_COMMON) $(SLICE_STAMPS)/2_2_pdn.md5
$(SLICE_BUILD)/3_1_global_place.odb: $(SLICE_STAMPS)/3_1_global_place.md5 | $(SLICE_BUILD)/2_2_pdn.odb
	$(call slice_stage,global_place)

$(SLICE_STAMPS)/3_2_scan.md5: $(SLICE_FLOW)/scan_chains.tcl $(SLICE_COMMON) $(SLICE_STAMPS)/3_1_global_place.md5
$(SLICE_BUILD)/3_2_scan.odb: $(SLICE_STAMPS)/3_2_scan.md5 | $(SLICE_BUILD)/3_1_global_place.odb
	$(call slice_stage,scan_chains)

$(SLICE_STAMPS)/3_3_resize.md5: $(SLICE_FLOW)/resize.tcl $(SLICE_COMMON) $(SLICE_STAMPS)/3_2_scan.md5
$(SLICE_BUILD)/3_3_resize.odb: $(SLICE_STAMPS)/3_3_resize.md5 | $(SLICE_BUILD)/3_2_scan.odb
	$(call slice_stage,resize)

$(SLICE_STAMPS)/3_place.md5: $(SLICE_FLOW)/detail_place.tcl flow/diodes.tcl $(SLICE_COMMON) $(SLICE_STAMPS)/3_3_resize.md5
$(SLICE_BUILD)/3_place.odb: $(SLICE_STAMPS)/3_place.md5 | $(SLICE_BUILD)/3_3_resize.odb
	$(call slice_stage,detail_place)

slice-synth: $(SLICE_BUILD)/1_synth.odb
slice-floorplan: $(SLICE_BUILD)/2_1_floorplan.odb
slice-pdn: $(SLICE_BUILD)/2_2_pdn.odb
slice-place: $(SLICE_BUILD)/3_place.odb slice-check

# Hold the placed slice to the floorplan and scan targets
$(SLICE_STAMPS)/place_check.md5: scripts/check_slice_floorplan.tcl $(SLICE_COMMON) $(SLICE_STAMPS)/3_place.md5
$(SLICE_BUILD)/reports/place_check.txt: $(SLICE_STAMPS)/place_check.md5 | $(SLICE_BUILD)/3_place.odb
	set -o pipefail; SLICE_BUILD=$(abspath $(SLICE_BUILD)) PROJECT_ROOT=$(CURDIR) \
	  $(SLICE_PIN) openroad -no_init -exit -threads $(NUM_CORES) scripts/check_slice_floorplan.tcl | tee $@.new
	@mv $@.new $@

slice-check: $(SLICE_BUILD)/reports/place_check.txt

# Hold the routed slice to the same targets
$(SLICE_STAMPS)/final_check.md5: scripts/check_slice_floorplan.tcl $(SLICE_COMMON) $(SLICE_STAMPS)/6_final.md5
$(SLICE_BUILD)/reports/final_check.txt: $(SLICE_STAMPS)/final_check.md5 | $(SLICE_BUILD)/6_final.odb
	set -o pipefail; SLICE_BUILD=$(abspath $(SLICE_BUILD)) PROJECT_ROOT=$(CURDIR) CHECK_STAGE=6_final \
	  $(SLICE_PIN) openroad -no_init -exit -threads $(NUM_CORES) scripts/check_slice_floorplan.tcl | tee $@.new
	@mv $@.new $@

slice-final-check: $(SLICE_BUILD)/reports/final_check.txt

# Stages from the clock tree on also read the flow's own constraints
SLICE_BUILT = $(SLICE_COMMON) $(SLICE_FLOW)/flow.sdc

# Clock trees and repair
$(SLICE_STAMPS)/4_cts.md5: $(SLICE_FLOW)/cts.tcl $(SLICE_BUILT) $(SLICE_STAMPS)/3_place.md5
$(SLICE_BUILD)/4_cts.odb: $(SLICE_STAMPS)/4_cts.md5 | $(SLICE_BUILD)/3_place.odb
	$(call slice_stage,cts)

# Global and detailed route
$(SLICE_STAMPS)/5_1_grt.md5: $(SLICE_FLOW)/global_route.tcl flow/diodes.tcl $(SLICE_BUILT) $(SLICE_STAMPS)/4_cts.md5
$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_STAMPS)/5_1_grt.md5 | $(SLICE_BUILD)/4_cts.odb
	$(call slice_stage,global_route)

$(SLICE_STAMPS)/5_2_route.md5: $(SLICE_FLOW)/detail_route.tcl $(SLICE_BUILT) $(SLICE_STAMPS)/5_1_grt.md5
$(SLICE_BUILD)/5_2_route.odb: $(SLICE_STAMPS)/5_2_route.md5 | $(SLICE_BUILD)/5_1_grt.odb
	$(call slice_stage,detail_route)

# Fill, final database and GDS
$(SLICE_STAMPS)/6_1_fill.md5: $(SLICE_FLOW)/fill.tcl $(SLICE_BUILT) $(SLICE_STAMPS)/5_2_route.md5
$(SLICE_BUILD)/6_1_fill.odb: $(SLICE_STAMPS)/6_1_fill.md5 | $(SLICE_BUILD)/5_2_route.odb
	$(call slice_stage,fill)

$(SLICE_STAMPS)/6_final.md5: $(SLICE_FLOW)/final.tcl $(SLICE_BUILT) $(SLICE_STAMPS)/6_1_fill.md5
$(SLICE_BUILD)/6_final.odb: $(SLICE_STAMPS)/6_final.md5 | $(SLICE_BUILD)/6_1_fill.odb
	$(call slice_stage,final)

$(SLICE_STAMPS)/gds.md5: $(SLICE_FLOW)/gds.py $(SLICE_FLOW)/metal_fill.py $(SLICE_STAMPS)/6_final.md5
$(SLICE_BUILD)/6_final.gds: $(SLICE_STAMPS)/gds.md5 | $(SLICE_BUILD)/6_final.odb
	@echo "slice: stage gds"
	@start=$$(date +%s); \
	$(SLICE_PIN) $(PYTHON_EXE) $(SLICE_FLOW)/gds.py $(SLICE_BUILD)/6_final.def $@ | tee $(SLICE_BUILD)/logs/gds.log; \
	test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	echo "slice: stage gds took $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_BUILD)/reports/times.txt

slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-route: $(SLICE_BUILD)/5_2_route.odb
slice-final: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds

# Sign-off of the routed slice, pinned like the flow
SLICE_SIGNOFF ?= $(BUILD)/signoff/slice

slice-signoff: slice-final
	$(SLICE_PIN) $(SIGNOFF) run signoff/slice.toml -D slice_build=$(SLICE_BUILD) --out $(SLICE_SIGNOFF) $(SIGNOFF_FLAGS)

# Slice views for the chip
# The chip flow takes its slice views from SLICE_VIEWS. The timing models of the
# final slice are written on the corner extraction of its sign-off run.
SLICE_VIEW_SOURCE ?= 3_place
SLICE_VIEWS ?= $(abspath $(SLICE_BUILD))/views
SLICE_PARASITICS ?= $(abspath $(SLICE_SIGNOFF))/parasitics
SLICE_CORNERS = slow typ fast
SLICE_LIBS = $(SLICE_CORNERS:%=$(SLICE_VIEWS)/dbf_slice_%.lib)
SLICE_SHIFT_LIBS = $(SLICE_CORNERS:%=$(SLICE_VIEWS)/dbf_slice_shift_%.lib)
SLICE_EXTRACTIONS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
export SLICE_VIEW_SOURCE SLICE_VIEWS SLICE_PARASITICS

# Take the views of a finished slice without its flow
# With SLICE_VIEWS_ONLY = 1 the database and layout are named by absolute path,
# which no flow rule matches, and the stamps, logs and reports of the view
# steps go into SLICE_VIEWS, so that SLICE_BUILD is only read.
ifeq ($(SLICE_VIEWS_ONLY),1)
SLICE_VIEW_WORK = $(SLICE_VIEWS)
SLICE_VIEW_DB = $(abspath $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb)
SLICE_VIEW_INPUT = $(SLICE_VIEW_DB)
SLICE_VIEW_GDS = $(abspath $(SLICE_BUILD)/6_final.gds)
else
SLICE_VIEW_WORK = $(SLICE_BUILD)
SLICE_VIEW_DB = $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb
SLICE_VIEW_INPUT = $(SLICE_STAMPS)/$(SLICE_VIEW_SOURCE).md5
SLICE_VIEW_GDS = $(SLICE_BUILD)/6_final.gds
endif
SLICE_VIEW_STAMPS = $(SLICE_VIEW_WORK)/stamps

ifneq ($(SLICE_VIEW_STAMPS),$(SLICE_STAMPS))
$(SLICE_VIEW_STAMPS)/%.md5: FORCE
	$(slice_stamp)
endif

# Run one view step in a session of its own, by mode and corner where given
define slice_view_step
	@mkdir -p $(SLICE_VIEW_WORK)/logs $(SLICE_VIEW_WORK)/reports
	@echo "slice: $(1)$(2:%= %)$(3:%= %)"
	@start=$$(date +%s); \
	SLICE_BUILD=$(abspath $(SLICE_BUILD)) PROJECT_ROOT=$(CURDIR) SLICE_MODE=$(2) SLICE_CORNER=$(3) \
	  $(SLICE_PIN) openroad -no_init -exit -threads 1 -log $(SLICE_VIEW_WORK)/logs/$(1)$(2:%=_%)$(3:%=_%).log \
	  $(SLICE_STAGES)/$(1).tcl || exit 1; \
	echo "slice: $(1)$(2:%= %)$(3:%= %) took $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_VIEW_WORK)/reports/times.txt
endef

$(SLICE_VIEW_STAMPS)/abstract.md5: $(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON) $(SLICE_VIEW_INPUT)
$(SLICE_VIEWS)/dbf_slice.lef: $(SLICE_VIEW_STAMPS)/abstract.md5 | $(SLICE_VIEW_DB)
	$(call slice_view_step,abstract)

# Return the sign-off extraction of a corner, for views of the final slice
slice_extraction = $(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),$(SLICE_PARASITICS)/$(patsubst $(1):%,%,$(filter $(1):%,$(SLICE_EXTRACTIONS))).spef)

# Write each mode's timing models
SLICE_MODEL_SCRIPTS = $(SLICE_FLOW)/timing_model.tcl $(SLICE_FLOW)/join_models.tcl $(SLICE_COMMON)
$(foreach corner,$(SLICE_CORNERS),$(eval $(SLICE_VIEW_STAMPS)/timing_model_$(corner).md5: $(call slice_extraction,$(corner))))
$(foreach corner,$(SLICE_CORNERS),$(eval $(SLICE_VIEW_STAMPS)/timing_model_shift_$(corner).md5: $(call slice_extraction,$(corner))))
$(SLICE_CORNERS:%=$(SLICE_VIEW_STAMPS)/timing_model_%.md5): $(SLICE_MODEL_SCRIPTS) $(SLICE_VIEW_INPUT)
$(SLICE_CORNERS:%=$(SLICE_VIEW_STAMPS)/timing_model_shift_%.md5): $(SLICE_MODEL_SCRIPTS) constraints/slice_shift.sdc \
  $(SLICE_VIEW_INPUT)
$(SLICE_VIEWS)/dbf_slice_%.lib: $(SLICE_VIEW_STAMPS)/timing_model_%.md5 | $(SLICE_VIEW_DB)
	$(call slice_view_step,timing_model,func,$*)
$(SLICE_VIEWS)/dbf_slice_shift_%.lib: $(SLICE_VIEW_STAMPS)/timing_model_shift_%.md5 | $(SLICE_VIEW_DB)
	$(call slice_view_step,timing_model,shift,$*)

# Check the views against the slice's outline and ports
$(SLICE_VIEW_STAMPS)/view_check.md5: $(SLICE_FLOW)/check_views.tcl $(SLICE_VIEW_STAMPS)/abstract.md5 \
  $(SLICE_CORNERS:%=$(SLICE_VIEW_STAMPS)/timing_model_%.md5) $(SLICE_CORNERS:%=$(SLICE_VIEW_STAMPS)/timing_model_shift_%.md5)
$(SLICE_VIEW_WORK)/reports/view_check.txt: $(SLICE_VIEW_STAMPS)/view_check.md5 | $(SLICE_VIEWS)/dbf_slice.lef $(SLICE_LIBS) \
  $(SLICE_SHIFT_LIBS)
	set -o pipefail; SLICE_BUILD=$(abspath $(SLICE_BUILD)) PROJECT_ROOT=$(CURDIR) \
	  $(SLICE_PIN) openroad -no_init -exit -threads $(NUM_CORES) $(SLICE_STAGES)/check_views.tcl | tee $@.new
	@mv $@.new $@

# Copy the layout of the final slice
$(SLICE_VIEWS)/dbf_slice.gds: $(SLICE_VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

slice-views: $(SLICE_VIEW_WORK)/reports/view_check.txt $(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),$(SLICE_VIEWS)/dbf_slice.gds)

# Constraints and taps of the placed slice
early-slice: $(SLICE_BUILD)/3_place.odb
	$(SLICE_PIN) $(SIGNOFF) run signoff/slice.toml -D slice_build=$(SLICE_BUILD) --early $(SLICE_BUILD)/3_place.odb

# Layout picture
$(SLICE_STAMPS)/image.md5: $(SLICE_FLOW)/image.tcl $(SLICE_FLOW)/image.py $(SLICE_COMMON) $(SLICE_STAMPS)/3_place.md5
$(SLICE_BUILD)/3_place.png: $(SLICE_STAMPS)/image.md5 | $(SLICE_BUILD)/3_place.odb
	$(call slice_stage,image)

# Draw the final slice from the DEF of its last stage
$(SLICE_BUILD)/6_final.png: $(SLICE_STAMPS)/6_final.md5 $(SLICE_FLOW)/image.py | $(SLICE_BUILD)/6_final.odb
	$(SLICE_PIN) $(PYTHON_EXE) $(SLICE_FLOW)/image.py $(SLICE_BUILD)/6_final.def $@

slice-image: $(SLICE_BUILD)/3_place.png
slice-final-image: $(SLICE_BUILD)/6_final.png

slice-clean:
	rm -rf $(SLICE_BUILD)
