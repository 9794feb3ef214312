# ORFS design configuration for synthesis of quinault_sqp

export REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = quinault_sqp
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(wildcard $(REPO_ROOT)/rtl/*_pkg.sv) \
	$(filter-out %_pkg.sv,$(sort $(wildcard $(REPO_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO_ROOT)/flow/constraints/func.sdc

# SRAM macros, black boxes with their abstract and typical-only timing view
export MACRO_NAMES = fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Library
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Synthesis
export SYNTH_SCRIPT = $(REPO_ROOT)/flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_HIERARCHICAL = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
