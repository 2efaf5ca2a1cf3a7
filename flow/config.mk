SBR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SBR_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SBR_ROOT)/design.json)
SBR_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(SBR_ROOT)/design.json)

# DESIGN
export DESIGN_NAME = sbr
export DESIGN_NICKNAME = sbr
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(SBR_ROOT)/,$(SBR_FILES))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(SBR_ROOT)/,$(SBR_INCLUDES))
export SDC_FILE = $(SBR_ROOT)/constraints/sbr_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# The slow corner maps the logic, and LVT comes first so that flops and tie cells are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
# The stock full and half adder map gives slow ripple chains at this clock.
export ADDER_MAP_FILE =
export ABC_AREA ?= 0
# ABC sees neither the SRAM clock-to-output nor wire delay, so it maps for a tighter clock than the 1111 ps one.
export ABC_CLOCK_PERIOD_IN_PS = 800
