# Synthesis settings for ORFS. The later stages are the Tcl scripts beside this file.

export DESIGN_NAME = lichen_fsb
export DESIGN_NICKNAME = lichen_fsb
export PLATFORM = ihp-sg13g2

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE = $(PROJECT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7300

# SRAM macros
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)

# Map against the slow corner, where the design is signed off.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# The area script maps for delay and gives faster logic in this kit than the
# default one, for a little more area.
export ABC_AREA = 1
