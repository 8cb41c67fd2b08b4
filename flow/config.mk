# Schedule engine synthesis settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME     = sched
export DESIGN_NICKNAME = sched
export PLATFORM        = asap7

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE       = $(PROJECT_DIR)/flow/sdc/flow.sdc

# Front end
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Slow corner, LVT first so that flops and clock buffers come from it
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map for delay at the size of this block. The stock adder map (FAx1, HAxp5)
# gives slow carry chains, and synth's own ABC pass runs before the final one.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 1176

# Register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
