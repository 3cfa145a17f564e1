# rcs_top synthesis settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# Design
export DESIGN_NAME = rcs_top
export DESIGN_NICKNAME = rcs_top
export PLATFORM = ihp-sg13g2

# Sources from design.json, package first
ifeq ($(origin VERILOG_FILES), undefined)
  ifneq ($(wildcard $(PROJECT_ROOT)/design.json),)
    export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
  else
    export VERILOG_FILES := $(PROJECT_ROOT)/rtl/rcs_pkg.sv $(filter-out %/rcs_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
  endif
endif
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/rcs_top.sdc

# Memories
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# ABC_AREA selects ABC's area script, which also maps for delay. The sign-off tool's notes report
# faster logic with it on this kit. The project's floorplan stage reads REMOVE_ABC_BUFFERS from
# here and removes the buffers that ABC adds.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8138
export REMOVE_ABC_BUFFERS = 1

# Threads
export NUM_CORES ?= 8
