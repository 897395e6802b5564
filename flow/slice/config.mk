# Slice synthesis settings

export DESIGN_NAME = dbf_slice
export DESIGN_NICKNAME = slice
export PLATFORM = ihp-sg13g2

# Sources
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
SLICE_COMMON_MODULES = dbf_clock_gate dbf_clock_mux dbf_reset_synchronizer dbf_synchronizer dbf_sram_2p_256x32
export VERILOG_FILES = $(foreach module,$(SLICE_COMMON_MODULES),$(RTL_DIR)/common/$(module).sv) \
                       $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/slice_func.sdc

# Alignment buffer macro
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Map for the core clock period with ABC's area script, which maps for delay
# and gives faster logic than the speed script on this kit.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7233.8
