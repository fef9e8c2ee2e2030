# srh_slice synthesis in ORFS; the later stages are our own scripts

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = srh_slice
export DESIGN_NICKNAME = srh_slice
export PLATFORM = asap7

# Sources, in the order of design.json
TOP_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(TOP_FILES))
export SDC_FILE = $(TOP_ROOT)/constraints/srh_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The pipe is hardened on its own and placed four times, so here it is a black box.
export SYNTH_BLACKBOXES = srh_pipe

# List store SRAMs, read as black boxes from their Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping at the slow corner, LVT first so that flops are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map and yosys's own abc pass give slower logic on ASAP7.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export MAX_ROUTING_LAYER = M7
