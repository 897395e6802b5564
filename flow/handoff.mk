# Hand-off views

# Sources, which default to the current builds and their sign-off runs
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SLICE_BUILD ?= $(BUILD)/slice
HANDOFF_CHIP_BUILD ?= $(BUILD)/chip
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/slice
HANDOFF_CHIP_SIGNOFF ?= $(BUILD)/signoff/chip

# Name the sources by absolute path, so that no flow rule rebuilds them
HANDOFF_SLICE = $(abspath $(HANDOFF_SLICE_BUILD))
HANDOFF_CHIP = $(abspath $(HANDOFF_CHIP_BUILD))
HANDOFF_SLICE_RUN = $(abspath $(HANDOFF_SLICE_SIGNOFF))
HANDOFF_CHIP_RUN = $(abspath $(HANDOFF_CHIP_SIGNOFF))

HANDOFF_CPUS ?= 12
HANDOFF_PIN = taskset -c $(HANDOFF_CPUS)
HANDOFF_OPENROAD = $(HANDOFF_PIN) openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA = $(HANDOFF_PIN) sta -no_init -no_splash -threads 1 -exit
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_SDCS = chip_func chip_shift slice_func slice_shift
HANDOFF_EXTRACTIONS = $(SLICE_EXTRACTIONS)
handoff_extraction = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_EXTRACTIONS)))

# Files, each with its source and the sign-off run that judged it
HANDOFF_SOURCES = \
  chip/dbf_chip.gds|$(HANDOFF_CHIP)/6_final.gds|$(HANDOFF_CHIP_RUN) \
  chip/dbf_chip.v|$(HANDOFF_CHIP_RUN)/layout/final.odb|$(HANDOFF_CHIP_RUN) \
  chip/dbf_chip_physical.v|$(HANDOFF_CHIP_RUN)/layout/final.odb|$(HANDOFF_CHIP_RUN) \
  $(foreach corner,$(HANDOFF_CORNERS),chip/dbf_chip_$(call handoff_extraction,$(corner)).spef|$(HANDOFF_CHIP_RUN)/parasitics/$(call handoff_extraction,$(corner)).spef|$(HANDOFF_CHIP_RUN)) \
  slice/dbf_slice.lef|$(HANDOFF_SLICE)/6_final.odb|$(HANDOFF_SLICE_RUN) \
  slice/dbf_slice.gds|$(HANDOFF_SLICE)/6_final.gds|$(HANDOFF_SLICE_RUN) \
  slice/dbf_slice.v|$(HANDOFF_SLICE_RUN)/layout/final.odb|$(HANDOFF_SLICE_RUN) \
  slice/dbf_slice_physical.v|$(HANDOFF_SLICE_RUN)/layout/final.odb|$(HANDOFF_SLICE_RUN) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach model,dbf_slice dbf_slice_shift,slice/$(model)_$(corner).lib|$(HANDOFF_SLICE)/6_final.odb+$(HANDOFF_SLICE_RUN)/parasitics/$(call handoff_extraction,$(corner)).spef|$(HANDOFF_SLICE_RUN))) \
  $(foreach sdc,$(HANDOFF_SDCS),constraints/$(sdc).sdc|constraints/$(sdc).sdc|-)
HANDOFF_FILES = $(foreach entry,$(HANDOFF_SOURCES),$(HANDOFF_DIR)/$(word 1,$(subst |, ,$(entry))))

define newline


endef

.PHONY: handoff handoff-files handoff-clean

# Write a level's netlists, with and without the cells that have no signal pin, from its sign-off database
define handoff_netlists
$(HANDOFF_DIR)/$(1)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)_physical.v $(HANDOFF_DIR)/$(1)/$(2).count &: $(3)/layout/final.odb \
  scripts/handoff/netlists.tcl
	@mkdir -p $$(@D)
	set -o pipefail; HANDOFF_ODB=$$< HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(2).v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1)/$(2)_physical.v HANDOFF_COUNT=$(HANDOFF_DIR)/$(1)/$(2).count \
	  $(HANDOFF_OPENROAD) scripts/handoff/netlists.tcl | grep "^netlists:"
endef
$(eval $(call handoff_netlists,chip,dbf_chip,$(HANDOFF_CHIP_RUN)))
$(eval $(call handoff_netlists,slice,dbf_slice,$(HANDOFF_SLICE_RUN)))

# Chip layout and parasitics
$(HANDOFF_DIR)/chip/dbf_chip.gds: $(HANDOFF_CHIP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/chip/dbf_chip_%.spef: $(HANDOFF_CHIP_RUN)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Slice abstract and layout
$(HANDOFF_DIR)/slice/dbf_slice.lef: $(HANDOFF_SLICE)/6_final.odb flow/slice/abstract.tcl
	@mkdir -p $(@D)
	set -o pipefail; SLICE_BUILD=$(HANDOFF_SLICE) SLICE_VIEW_SOURCE=6_final SLICE_VIEWS=$(abspath $(@D)) PROJECT_ROOT=$(CURDIR) \
	  $(HANDOFF_OPENROAD) flow/slice/abstract.tcl | grep "^slice:"

$(HANDOFF_DIR)/slice/dbf_slice.gds: $(HANDOFF_SLICE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Write one slice timing model, by mode and corner, from the sign-off extraction
# The flow's script writes into a work folder, from which the model alone is taken.
define handoff_model
$(HANDOFF_DIR)/slice/$(if $(filter func,$(1)),dbf_slice,dbf_slice_$(1))_$(2).lib: $(HANDOFF_SLICE)/6_final.odb \
  $(HANDOFF_SLICE_RUN)/parasitics/$(call handoff_extraction,$(2)).spef flow/slice/timing_model.tcl \
  flow/slice/join_models.tcl flow/slice/settings.tcl flow/slice/open.tcl constraints/slice_$(1).sdc
	@mkdir -p $(HANDOFF_DIR)/work $$(@D)
	@echo "handoff: timing model $(1) $(2)"
	SLICE_BUILD=$(HANDOFF_SLICE) SLICE_VIEW_SOURCE=6_final SLICE_VIEWS=$(abspath $(HANDOFF_DIR)/work) \
	  SLICE_PARASITICS=$(HANDOFF_SLICE_RUN)/parasitics SLICE_MODE=$(1) SLICE_CORNER=$(2) PROJECT_ROOT=$(CURDIR) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/work/timing_model_$(1)_$(2).log flow/slice/timing_model.tcl > /dev/null
	@grep "^slice: wrote .*lib" $(HANDOFF_DIR)/work/timing_model_$(1)_$(2).log
	cp $(HANDOFF_DIR)/work/$$(@F) $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Constraints by mode
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

handoff-files: $(HANDOFF_FILES) $(HANDOFF_DIR)/chip/dbf_chip.count $(HANDOFF_DIR)/slice/dbf_slice.count

# Run one check into its log, and record its result without stopping
define handoff_check
	@echo "handoff: check $(1)"; \
	if ( $(2) ) > $(HANDOFF_DIR)/checks/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	grep -E "FAIL|: (the|[0-9]+ failures)" $(HANDOFF_DIR)/checks/$(1).log | tail -4; \
	echo "handoff: $(1) $$result"; \
	echo "$(1) $$result" >> $(HANDOFF_DIR)/checks/summary.txt
endef

# Environment of the boundary timing, flat and on the hand-off views
HANDOFF_BOUNDARY_ENV = SLICE_NETLIST=$(HANDOFF_DIR)/slice/dbf_slice.v CHIP_NETLIST=$(HANDOFF_DIR)/chip/dbf_chip.v \
  SLICE_PARASITICS=$(HANDOFF_SLICE_RUN)/parasitics CHIP_PARASITICS=$(HANDOFF_CHIP_RUN)/parasitics \
  CHECK_PARASITICS=extracted VIEW_DIR=$(HANDOFF_DIR)/slice CHECK_OUT=$(abspath $(HANDOFF_DIR)/checks/boundary)

# Time the slice boundary of one mode flat and on the views at every corner, then compare
handoff_boundary = mkdir -p $(HANDOFF_DIR)/checks/boundary && \
  for corner in $(HANDOFF_CORNERS); do for model in flat views; do \
    env $(HANDOFF_BOUNDARY_ENV) CHECK_CORNER=$$corner BOUNDARY_MODE=$(1) BOUNDARY_MODEL=$$model \
      $(HANDOFF_STA) scripts/flat_boundary.tcl | grep "^flat_boundary" || exit 1; \
  done; done && \
  tclsh scripts/flat_compare.tcl 0.05 $(HANDOFF_DIR)/checks/boundary $(1) $(HANDOFF_CORNERS)

# Every file, its checks and the manifest
# The checks all run, and the target fails after the manifest if any failed.
handoff: handoff-files
	@mkdir -p $(HANDOFF_DIR)/checks
	@rm -f $(HANDOFF_DIR)/checks/summary.txt
	$(call handoff_check,chip-layout-read,$(HANDOFF_PIN) $(PYTHON_EXE) scripts/handoff/check_gds.py \
	  --chip-gds $(HANDOFF_DIR)/chip/dbf_chip.gds --chip-def $(HANDOFF_CHIP_RUN)/layout/final.def \
	  --slice-gds $(HANDOFF_DIR)/slice/dbf_slice.gds --slice-lef $(HANDOFF_DIR)/slice/dbf_slice.lef)
	$(call handoff_check,chip-physical-read,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=chip \
	  $(HANDOFF_OPENROAD) scripts/handoff/read_physical.tcl)
	$(call handoff_check,slice-physical-read,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=slice \
	  $(HANDOFF_OPENROAD) scripts/handoff/read_physical.tcl)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_check,chip-timing-read-$(mode)-$(corner),HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=chip HANDOFF_MODE=$(mode) \
	    CHECK_CORNER=$(corner) $(HANDOFF_STA) scripts/handoff/read_back.tcl)$(newline)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_check,slice-timing-read-$(mode),HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=slice \
	  HANDOFF_MODE=$(mode) CHECK_CORNER=slow $(HANDOFF_STA) scripts/handoff/read_back.tcl)$(newline))
	$(call handoff_check,slice-abstract,HANDOFF_SLICE_ODB=$(HANDOFF_SLICE_RUN)/layout/final.odb \
	  HANDOFF_SLICE_DEF=$(HANDOFF_SLICE_RUN)/layout/final.def HANDOFF_SLICE_LEF=$(HANDOFF_DIR)/slice/dbf_slice.lef \
	  $(HANDOFF_OPENROAD) scripts/handoff/check_abstract.tcl)
	$(call handoff_check,slice-views,SLICE_BUILD=$(HANDOFF_SLICE) SLICE_VIEW_SOURCE=6_final \
	  SLICE_VIEWS=$(abspath $(HANDOFF_DIR)/slice) PROJECT_ROOT=$(CURDIR) $(HANDOFF_OPENROAD) flow/slice/check_views.tcl)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_check,boundary-timing-$(mode),$(call handoff_boundary,$(mode)))$(newline))
	$(call handoff_check,manifest,tclsh scripts/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_DIR)/work/sources.txt \
	  $(HANDOFF_SLICE_RUN) $(HANDOFF_CHIP_RUN))
	@cat $(HANDOFF_DIR)/checks/summary.txt
	@! grep -q FAIL $(HANDOFF_DIR)/checks/summary.txt

# List the files with their sources for the manifest
$(HANDOFF_DIR)/work/sources.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach entry,$(HANDOFF_SOURCES),'$(entry)') > $@

handoff: $(HANDOFF_DIR)/work/sources.txt

handoff-clean:
	rm -rf $(HANDOFF_DIR)
