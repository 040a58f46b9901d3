# Synthesis of synonym_resolver by ORFS; placement stages are our own Tcl
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = synonym_resolver
export DESIGN_NICKNAME = synonym_resolver
export PLATFORM = asap7

# sources
RTL_DIR ?= $(PROJECT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
TRACKER_ENTRIES ?= 16
export VERILOG_TOP_PARAMS = TRACKER_ENTRIES $(TRACKER_ENTRIES)
export SDC_FILE = $(PROJECT)/constraints/func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Map at the slow corner, LVT first so that flops and clock buffers are LVT.
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass gave slow logic at
# this size, so both are off and ORFS's ABC speed script maps everything.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0

# Flops from the LVT library alone
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
