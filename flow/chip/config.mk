# Chip synthesis settings

export DESIGN_NAME = dbf_chip
export DESIGN_NICKNAME = chip
export PLATFORM = ihp-sg13g2

# Sources
# The slice RTL is read for its ports only. The slice is a hardened block, and
# it stays a black box. The pads' Verilog models are read
# because the RTL names their supply ports, which Liberty lacks.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/slice/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/control/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/spine/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/chip/*.sv)) \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/chip_func.sdc
export SYNTH_BLACKBOXES = dbf_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/chip/synth_canonicalize.tcl

# Keep unpacked arrays as registers
# Every memory of the design is a kit macro behind a wrapper, and an inferred
# memory with write ports on gated clocks is left unmapped.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Pad views
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PAD_LEFS = $(KIT_DIR)/lef/sg13g2_io.lef $(KIT_DIR)/lef/bondpad_70x70.lef

# Slice abstract
SLICE_LEF ?= $(PROJECT_ROOT)/build/slice/dbf_slice.lef

# Spine memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PAD_LEFS) $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef) $(SLICE_LEF)
export ADDITIONAL_GDS = $(KIT_DIR)/gds/sg13g2_io.gds $(KIT_DIR)/gds/bondpad_70x70.gds \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(KIT_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(KIT_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Map against the slow corner, where setup is signed off
# The slice's Liberty view stays out, so that the slice keeps the ports and
# parameter of its RTL as a black box. Its RTL instantiates the alignment
# buffer, whose view synthesis therefore reads too.
SLICE_SRAM_LIB = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS) $(SLICE_SRAM_LIB)
export LIB_FILES = $(SLOW_LIB_FILES) $(SLICE_SRAM_LIB)
export CORNERS = slow fast

# Keep ABC off the pad cells
# Without this, ABC takes an input pad for a buffer.
export DONT_USE_CELLS += sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
  sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
  sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog \
  sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

# Map for delay at the core clock period. The area script of ABC maps for delay
# on this kit and gave faster logic than the speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7233.8
