# Gate-level simulations

SIM_BUILD ?= $(BUILD)/sim
SIM_CPU ?= 13
SIM_PIN = taskset -c $(SIM_CPU)
SIM_TIMEOUT ?= 900

# Netlists, from the placed databases unless given
SIM_STAGE ?= 3_place
SIM_SLICE_NETLIST ?= $(SIM_BUILD)/slice_$(SIM_STAGE).v
SIM_CHIP_NETLIST ?= $(SIM_BUILD)/chip_$(SIM_STAGE).v
SIM_SLICE_SCAN_REPORT ?= $(SLICE_BUILD)/reports/scan_chains.txt
SIM_CHIP_SCAN_REPORT ?= $(CHIP_BUILD)/reports/scan_chains.txt

# Kit models
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_STDCELL = $(SIM_KIT)/sg13g2_stdcell/verilog
SIM_SRAM = $(SIM_KIT)/sg13g2_sram/verilog
SIM_MACROS = $(SIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SIM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SIM_LIBRARY = $(SIM_STDCELL)/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SIM_MACROS) \
  sim/bondpad_70x70.v
SIM_MODELS = $(SIM_BUILD)/models/sg13g2_stdcell.v $(SIM_STDCELL)/sg13g2_udp.v \
  $(SIM_BUILD)/models/sram_1p_core.v $(SIM_BUILD)/models/sram_2p_core.v \
  $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SIM_MACROS) sim/bondpad_70x70.v
PYTHON ?= python3

# Compile with the SRAMs' functional models
# Icarus reports every ifnone path of the cell models as unsupported. They are
# timing only, so those lines are left in the log and everything else is shown.
SIM_ICARUS = iverilog -g2012 -DFUNCTIONAL

.PHONY: sim sim-netlists scan-shift four-state sim-clean SIM_FORCE

sim: scan-shift four-state

# Write a netlist from a database when the database is newer
# The databases are not prerequisites, so that no simulation target starts a
# flow stage.
define sim_netlist
	@mkdir -p $(@D)
	@test -f $(1) || { echo "sim: $(1) does not exist"; exit 1; }
	@if [ ! -f $@ ] || [ $(1) -nt $@ ]; then \
	  echo "sim: writing $@ from $(1)"; \
	  SIM_DATABASE=$(1) SIM_NETLIST=$@.new $(SIM_PIN) openroad -no_init -exit -threads 1 sim/write_netlist.tcl \
	    > $@.log 2>&1 && mv $@.new $@ || { cat $@.log; exit 1; }; \
	fi
endef

$(SIM_BUILD)/slice_%.v: SIM_FORCE
	$(call sim_netlist,$(SLICE_BUILD)/$*.odb)

$(SIM_BUILD)/chip_%.v: SIM_FORCE
	$(call sim_netlist,$(CHIP_BUILD)/$*.odb)

SIM_FORCE:

sim-netlists: $(SIM_SLICE_NETLIST) $(SIM_CHIP_NETLIST)

# Give flop, latch and SRAM outputs 100 ps
# The kit's models have no delay, so a flop behind a deeper branch of a clock
# tree samples data that changed in the same time step. The delay is far below
# any clock period here and changes nothing else.
$(SIM_BUILD)/models/sg13g2_stdcell.v: $(SIM_STDCELL)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' $< > $@
	@test $$(grep -c 'buf #(0.1)' $@) -ge 20 || { echo "sim: no flop outputs found in $<"; rm -f $@; exit 1; }

$(SIM_BUILD)/models/sram_1p_core.v: $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	@mkdir -p $(@D)
	sed -E 's/^assign (A_DOUT)=/assign #(0.1) \1=/' $< > $@
	@test $$(grep -c 'assign #(0.1)' $@) -eq 1 || { echo "sim: no SRAM output found in $<"; rm -f $@; exit 1; }

$(SIM_BUILD)/models/sram_2p_core.v: $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
	@mkdir -p $(@D)
	sed -E 's/^assign ([AB]_DOUT)=/assign #(0.1) \1=/' $< > $@
	@test $$(grep -c 'assign #(0.1)' $@) -eq 2 || { echo "sim: no SRAM outputs found in $<"; rm -f $@; exit 1; }

# Shift a pattern through every chain of the chip
scan-shift: $(SIM_SLICE_NETLIST) $(SIM_CHIP_NETLIST) $(SIM_MODELS)
	@mkdir -p $(SIM_BUILD)
	@echo "sim: scan shift on $(SIM_CHIP_NETLIST) and $(SIM_SLICE_NETLIST)"
	set -o pipefail; $(SIM_PIN) $(PYTHON) -B sim/scan_chains.py --library $(SIM_LIBRARY) \
	  --slice $(SIM_SLICE_NETLIST) --chip $(SIM_CHIP_NETLIST) \
	  --slice-report $(SIM_SLICE_SCAN_REPORT) --chip-report $(SIM_CHIP_SCAN_REPORT) \
	  --out $(SIM_BUILD)/scan_chains.txt --probes $(SIM_BUILD)/scan_probes.svh | tee $(SIM_BUILD)/scan_chains.log
	$(SIM_PIN) $(SIM_ICARUS) -I $(SIM_BUILD) -s scan_shift_tb -o $(SIM_BUILD)/scan_shift.vvp sim/scan_shift_tb.sv \
	  $(SIM_CHIP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_MODELS) > $(SIM_BUILD)/scan_shift_compile.log 2>&1; \
	  status=$$?; grep -v 'sorry: ifnone' $(SIM_BUILD)/scan_shift_compile.log; exit $$status
	set -o pipefail; $(SIM_PIN) timeout $(SIM_TIMEOUT) vvp -n $(SIM_BUILD)/scan_shift.vvp \
	  +chains=$(SIM_BUILD)/scan_chains.txt | tee $(SIM_BUILD)/scan_shift.log
	@grep -q '^scan_shift: PASS' $(SIM_BUILD)/scan_shift.log

# Release the reset with every clock running and look for unknown control state
four-state: $(SIM_SLICE_NETLIST) $(SIM_CHIP_NETLIST) $(SIM_MODELS)
	@mkdir -p $(SIM_BUILD)
	@echo "sim: four-state reset on $(SIM_CHIP_NETLIST) and $(SIM_SLICE_NETLIST)"
	set -o pipefail; $(SIM_PIN) $(PYTHON) -B sim/state_probes.py --library $(SIM_LIBRARY) \
	  --slice $(SIM_SLICE_NETLIST) --chip $(SIM_CHIP_NETLIST) --out $(SIM_BUILD)/four_state_probes.svh
	$(SIM_PIN) $(SIM_ICARUS) -I $(SIM_BUILD) -s four_state_tb -o $(SIM_BUILD)/four_state.vvp sim/four_state_tb.sv \
	  $(SIM_CHIP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_MODELS) > $(SIM_BUILD)/four_state_compile.log 2>&1; \
	  status=$$?; grep -v 'sorry: ifnone' $(SIM_BUILD)/four_state_compile.log; exit $$status
	set -o pipefail; $(SIM_PIN) timeout $(SIM_TIMEOUT) vvp -n $(SIM_BUILD)/four_state.vvp | tee $(SIM_BUILD)/four_state.log
	@grep -q '^four_state: PASS' $(SIM_BUILD)/four_state.log

sim-clean:
	rm -rf $(SIM_BUILD)
