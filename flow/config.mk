# ORFS settings for synthesis of faenza_ocr

FAENZA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export DESIGN_NAME = faenza_ocr
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(FAENZA_ROOT)/rtl/faenza_pkg.sv \
  $(filter-out %/faenza_pkg.sv,$(sort $(wildcard $(FAENZA_ROOT)/rtl/*.sv)))
export SDC_FILE = $(FAENZA_ROOT)/constraints/func.sdc

# Libraries
# Synthesis maps against the slow corner, where the core clock is signed off.
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Mapping
# The area script maps for delay on this kit and gave the faster netlist.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
