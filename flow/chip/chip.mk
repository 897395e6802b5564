# Chip flow

CHIP_BUILD ?= $(BUILD)/chip
CHIP_FLOW = flow/chip
CHIP_STAGES = $(abspath $(CHIP_FLOW))

# One thread for each core of CHIP_CPUS, pinned to them
# The chip's stages run after the slice's, so they take fourteen cores. With
# eight, detailed routing alone took 1.7 hours and a clean build with its
# sign-off would take over six hours (run chip-route-11). A run repeats
# exactly only at one thread count, so the count follows the pinned cores.
CHIP_CPUS ?= 0-13
CHIP_CORES := $(shell taskset -c $(CHIP_CPUS) nproc 2>/dev/null)
ifeq ($(CHIP_CORES),)
$(error CHIP_CPUS=$(CHIP_CPUS) names no core of this machine)
endif
CHIP_PIN = taskset -c $(CHIP_CPUS)

# Slice views from the slice flow
SLICE_VIEWS ?= $(abspath $(BUILD)/slice/views)
export SLICE_LEF ?= $(SLICE_VIEWS)/dbf_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/dbf_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)/dbf_slice_fast.lib
export SLICE_LIB_TYP ?= $(SLICE_VIEWS)/dbf_slice_typ.lib
SLICE_GDS ?= $(SLICE_VIEWS)/dbf_slice.gds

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

CHIP_COMMON = $(CHIP_FLOW)/settings.tcl $(CHIP_FLOW)/open.tcl $(CHIP_FLOW)/wire_rc.tcl constraints/chip_func.sdc

.PHONY: chip-synth chip-floorplan chip-pad-ring chip-macro-place chip-pdn chip-global-place chip-scan chip-place chip-check \
  early-chip chip-cts chip-global-route chip-route chip-eco chip-final chip-signoff chip-image chip-clean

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

$(CHIP_STAMPS)/3_2_scan.md5: $(CHIP_FLOW)/scan_chains.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/3_1_global_place.md5
$(CHIP_BUILD)/3_2_scan.odb: $(CHIP_STAMPS)/3_2_scan.md5 | $(CHIP_BUILD)/3_1_global_place.odb
	$(call chip_stage,scan_chains)

$(CHIP_STAMPS)/3_place.md5: $(CHIP_FLOW)/place.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/3_2_scan.md5
$(CHIP_BUILD)/3_place.odb: $(CHIP_STAMPS)/3_place.md5 | $(CHIP_BUILD)/3_2_scan.odb
	$(call chip_stage,place)

chip-synth: $(CHIP_BUILD)/1_synth.odb
chip-floorplan: $(CHIP_BUILD)/2_1_floorplan.odb
chip-pad-ring: $(CHIP_BUILD)/2_2_pad_ring.odb
chip-macro-place: $(CHIP_BUILD)/2_3_macro_place.odb
chip-pdn: $(CHIP_BUILD)/2_4_pdn.odb
chip-global-place: $(CHIP_BUILD)/3_1_global_place.odb
chip-scan: $(CHIP_BUILD)/3_2_scan.odb
chip-place: chip-check

# Hold the placed chip to the floorplan targets
$(CHIP_STAMPS)/place_check.md5: scripts/check_chip_floorplan.tcl $(CHIP_STAMPS)/3_place.md5
$(CHIP_BUILD)/reports/place_check.txt: $(CHIP_STAMPS)/place_check.md5 | $(CHIP_BUILD)/3_place.odb
	set -o pipefail; CHIP_BUILD=$(abspath $(CHIP_BUILD)) PROJECT_ROOT=$(CURDIR) \
	  $(CHIP_PIN) openroad -no_init -exit -threads $(CHIP_CORES) scripts/check_chip_floorplan.tcl | tee $@.new
	@mv $@.new $@

chip-check: $(CHIP_BUILD)/reports/place_check.txt

# Constraints of the placed chip
# The sign-off times the shift mode on the slice's shift views, which are
# written one corner a session, side by side.
early-chip: $(CHIP_BUILD)/3_place.odb
	$(MAKE) --no-print-directory -j 3 $(SLICE_SHIFT_LIBS)
	$(SIGNOFF) run signoff/chip.toml -D slice_views=$(patsubst %/,%,$(dir $(SLICE_LEF))) --early $(CHIP_BUILD)/3_place.odb

# Clock trees with setup and hold repair, then hold repair of the shift paths
$(CHIP_STAMPS)/4_1_cts.md5: $(CHIP_FLOW)/cts.tcl $(CHIP_FLOW)/clock_procs.tcl $(CHIP_FLOW)/lanes.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/3_place.md5
$(CHIP_BUILD)/4_1_cts.odb: $(CHIP_STAMPS)/4_1_cts.md5 | $(CHIP_BUILD)/3_place.odb
	$(call chip_stage,cts)

$(CHIP_STAMPS)/4_cts.md5: $(CHIP_FLOW)/shift_hold.tcl constraints/chip_shift.sdc $(CHIP_COMMON) $(CHIP_STAMPS)/4_1_cts.md5
$(CHIP_BUILD)/4_cts.odb: $(CHIP_STAMPS)/4_cts.md5 | $(CHIP_BUILD)/4_1_cts.odb
	$(call chip_stage,shift_hold)

# Routing
$(CHIP_STAMPS)/5_1_grt.md5: $(CHIP_FLOW)/global_route.tcl flow/diodes.tcl $(CHIP_FLOW)/routing.tcl $(CHIP_FLOW)/clock_procs.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/4_cts.md5
$(CHIP_BUILD)/5_1_grt.odb: $(CHIP_STAMPS)/5_1_grt.md5 | $(CHIP_BUILD)/4_cts.odb
	$(call chip_stage,global_route)

$(CHIP_STAMPS)/5_2_route.md5: $(CHIP_FLOW)/detail_route.tcl $(CHIP_FLOW)/routing.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/5_1_grt.md5
$(CHIP_BUILD)/5_2_route.odb: $(CHIP_STAMPS)/5_2_route.md5 | $(CHIP_BUILD)/5_1_grt.odb
	$(call chip_stage,detail_route)

# Repair on the extracted wires
$(CHIP_STAMPS)/5_3_eco.md5: $(CHIP_FLOW)/eco.tcl $(CHIP_FLOW)/routing.tcl $(CHIP_FLOW)/clock_procs.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/5_2_route.md5
$(CHIP_BUILD)/5_3_eco.odb: $(CHIP_STAMPS)/5_3_eco.md5 | $(CHIP_BUILD)/5_2_route.odb
	$(call chip_stage,eco)

# Repair again on the extraction of the first repair's routes
$(CHIP_STAMPS)/5_4_repair.md5: $(CHIP_FLOW)/repair.tcl $(CHIP_FLOW)/detours.tcl $(CHIP_FLOW)/routing.tcl $(CHIP_FLOW)/clock_procs.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/5_3_eco.md5
$(CHIP_BUILD)/5_4_repair.odb: $(CHIP_STAMPS)/5_4_repair.md5 | $(CHIP_BUILD)/5_3_eco.odb
	$(call chip_stage,repair)

# Delay the clocks of the registers that still miss setup, as far as their other paths allow
$(CHIP_STAMPS)/5_4_skew.md5: $(CHIP_FLOW)/skew.tcl $(CHIP_FLOW)/detours.tcl $(CHIP_FLOW)/routing.tcl $(CHIP_FLOW)/clock_procs.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/5_4_repair.md5
$(CHIP_BUILD)/5_4_skew.odb: $(CHIP_STAMPS)/5_4_skew.md5 | $(CHIP_BUILD)/5_4_repair.odb
	$(call chip_stage,skew)

# Take delay cells off the clocks of registers over the skew ceiling or starting setup misses
$(CHIP_STAMPS)/5_4_trim.md5: $(CHIP_FLOW)/trim.tcl $(CHIP_FLOW)/detours.tcl $(CHIP_FLOW)/routing.tcl $(CHIP_FLOW)/clock_procs.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/5_4_skew.md5
$(CHIP_BUILD)/5_4_trim.odb: $(CHIP_STAMPS)/5_4_trim.md5 | $(CHIP_BUILD)/5_4_skew.odb
	$(call chip_stage,trim)

# Repair hold in functional and then shift mode on the trim stage's extraction
$(CHIP_STAMPS)/5_4_shift.md5: $(CHIP_FLOW)/shift_repair.tcl $(CHIP_FLOW)/detours.tcl constraints/chip_shift.sdc $(CHIP_FLOW)/routing.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/5_4_trim.md5
$(CHIP_BUILD)/5_4_shift.odb: $(CHIP_STAMPS)/5_4_shift.md5 | $(CHIP_BUILD)/5_4_trim.odb
	$(call chip_stage,shift_repair)

# Give the gates that the routes break diodes, in a session of its own
$(CHIP_STAMPS)/5_4_antennas.md5: $(CHIP_FLOW)/antennas.tcl $(CHIP_FLOW)/detours.tcl $(CHIP_FLOW)/routing.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/5_4_shift.md5
$(CHIP_BUILD)/5_4_antennas.odb: $(CHIP_STAMPS)/5_4_antennas.md5 | $(CHIP_BUILD)/5_4_shift.odb
	$(call chip_stage,antennas)

# Route again the nets that the repair stages left with router violations
$(CHIP_STAMPS)/5_5_route_fix.md5: $(CHIP_FLOW)/route_fix.tcl $(CHIP_FLOW)/detours.tcl $(CHIP_FLOW)/routing.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/5_4_antennas.md5
$(CHIP_BUILD)/5_5_route_fix.odb: $(CHIP_STAMPS)/5_5_route_fix.md5 | $(CHIP_BUILD)/5_4_antennas.odb
	$(call chip_stage,route_fix)

# Resize cells on the paths that still miss setup
$(CHIP_STAMPS)/5_6_close.md5: $(CHIP_FLOW)/close.tcl $(CHIP_FLOW)/detours.tcl $(CHIP_FLOW)/routing.tcl $(CHIP_FLOW)/clock_procs.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/5_5_route_fix.md5
$(CHIP_BUILD)/5_6_close.odb: $(CHIP_STAMPS)/5_6_close.md5 | $(CHIP_BUILD)/5_5_route_fix.odb
	$(call chip_stage,close)

# Final database
# CHIP_FINAL_SOURCE=5_2_route takes the routed database without the repair
# stage, for a chip judged before that stage has run.
CHIP_FINAL_SOURCE ?= 5_6_close
export CHIP_FINAL_SOURCE

$(CHIP_STAMPS)/6_final.md5: $(CHIP_FLOW)/final.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/$(CHIP_FINAL_SOURCE).md5
$(CHIP_BUILD)/6_final.odb: $(CHIP_STAMPS)/6_final.md5 | $(CHIP_BUILD)/$(CHIP_FINAL_SOURCE).odb
	$(call chip_stage,final)

# Layout: the routed DEF streamed with the slice's, cells', pads' and
# memories' GDS and the seal ring, then the kit's metal fill inside the seal
# ring, an Activ and GatPoly fill outside the cells, and a denser metal fill
# inside the pad ring and outside the macros
CHIP_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_SRAMS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/%/,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist)
CHIP_GDS_CELLS = $(SLICE_GDS) $(CHIP_KIT)/gds/sg13g2_stdcell.gds $(CHIP_KIT)/gds/sg13g2_io.gds \
  $(CHIP_KIT)/gds/bondpad_70x70.gds $(subst %,gds,$(CHIP_SRAMS:=.gds))
CHIP_GDS_LEFS = $(CHIP_KIT)/lef/sg13g2_tech.lef $(CHIP_KIT)/lef/sg13g2_stdcell.lef \
  $(CHIP_KIT)/lef/sg13g2_io.lef $(CHIP_KIT)/lef/bondpad_70x70.lef $(subst %,lef,$(CHIP_SRAMS:=.lef)) $(SLICE_LEF)
CHIP_KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT)

# The memories' LEF names placeholder cells that their GDS leaves empty
CHIP_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(CHIP_STAMPS)/gds.md5: $(CHIP_FLOW)/chip.mk $(CHIP_FLOW)/merge_gds.py $(CHIP_FLOW)/fill_front_end.py $(CHIP_FLOW)/fill_metal.py $(SLICE_GDS) $(CHIP_STAMPS)/6_final.md5
$(CHIP_BUILD)/6_final.gds: $(CHIP_STAMPS)/gds.md5 | $(CHIP_BUILD)/6_final.odb
	@echo "chip: stage gds"
	@mkdir -p $(CHIP_BUILD)/objects
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CHIP_KIT)/sg13g2.lyt \
	  --output $(CHIP_BUILD)/objects/klayout.lyt --lef-files $(CHIP_GDS_LEFS) \
	  --reference-dir $(abspath $(CHIP_BUILD)) --map-files $(CHIP_KIT)/sg13g2.map && \
	die=$$(cat $(CHIP_BUILD)/reports/die_size.txt) && \
	$(CHIP_KLAYOUT_ENV) $(CHIP_PIN) klayout -n sg13g2 -zz -r $(CHIP_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$die -rd height=$$die -rd output=$(CHIP_BUILD)/objects/sealring.gds \
	  > $(CHIP_BUILD)/logs/sealring.log 2>&1 && \
	$(CHIP_PIN) klayout -zz -rd design_name=dbf_chip -rd in_def=$(CHIP_BUILD)/6_final.def \
	  -rd in_files="$(CHIP_GDS_CELLS)" -rd seal_file=$(CHIP_BUILD)/objects/sealring.gds \
	  -rd out_file=$(CHIP_BUILD)/6_1_merged.gds -rd tech_file=$(CHIP_BUILD)/objects/klayout.lyt \
	  -rd allow_empty='$(CHIP_EMPTY_CELLS)' -r $(CHIP_FLOW)/merge_gds.py > $(CHIP_BUILD)/logs/merge.log 2>&1 && \
	$(CHIP_KLAYOUT_ENV) $(CHIP_PIN) klayout -n sg13g2 -zz -r $(CHIP_KLAYOUT)/tech/scripts/filler.py \
	  -rd no_activ -rd output_file=$(CHIP_BUILD)/6_2_metal_fill.gds $(CHIP_BUILD)/6_1_merged.gds \
	  > $(CHIP_BUILD)/logs/metal_fill.log 2>&1 && \
	$(CHIP_PIN) klayout -zz -r $(CHIP_FLOW)/fill_front_end.py -rd input=$(CHIP_BUILD)/6_2_metal_fill.gds \
	  -rd output=$(CHIP_BUILD)/6_3_front_end_fill.gds > $(CHIP_BUILD)/logs/front_end_fill.log 2>&1 && \
	$(CHIP_PIN) klayout -zz -r $(CHIP_FLOW)/fill_metal.py -rd input=$(CHIP_BUILD)/6_3_front_end_fill.gds \
	  -rd output=$(CHIP_BUILD)/6_final.gds > $(CHIP_BUILD)/logs/dense_fill.log 2>&1 || \
	  { echo "chip: gds failed, see $(CHIP_BUILD)/logs"; exit 1; }; \
	echo "chip: stage gds took $$(( $$(date +%s) - start )) s" | tee -a $(CHIP_BUILD)/reports/times.txt

chip-cts: $(CHIP_BUILD)/4_cts.odb
chip-global-route: $(CHIP_BUILD)/5_1_grt.odb
chip-route: $(CHIP_BUILD)/5_2_route.odb
chip-eco: $(CHIP_BUILD)/5_4_repair.odb
chip-final: $(CHIP_BUILD)/6_final.odb $(CHIP_BUILD)/6_final.gds

# Sign-off of the final chip, both modes, on the slice views it was built with
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
CHIP_SIGNOFF ?= $(BUILD)/signoff/chip
SIGNOFF_FLAGS ?=

chip-signoff: chip-final
	$(CHIP_PIN) $(SIGNOFF) run signoff/chip.toml -D chip_build=$(CHIP_BUILD) \
	  -D slice_views=$(patsubst %/,%,$(dir $(SLICE_LEF))) -D slice_signoff=$(SLICE_SIGNOFF) --out $(CHIP_SIGNOFF) $(SIGNOFF_FLAGS)

# Draw the placed chip without a display
$(CHIP_STAMPS)/image.md5: $(CHIP_FLOW)/image.tcl $(CHIP_COMMON) $(CHIP_STAMPS)/3_place.md5
$(CHIP_BUILD)/3_place.png: export QT_QPA_PLATFORM := offscreen
$(CHIP_BUILD)/3_place.png: $(CHIP_STAMPS)/image.md5 | $(CHIP_BUILD)/3_place.odb
	$(call chip_stage,image)

chip-image: $(CHIP_BUILD)/3_place.png

chip-clean:
	rm -rf $(CHIP_BUILD)
