# srh_pipe synthesis in ORFS; the later stages are our own scripts

PIPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = srh_pipe
export DESIGN_NICKNAME = srh_pipe
export PLATFORM = asap7

# Sources, in the order of designs/srh_pipe.json
PIPE_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PIPE_ROOT)/designs/srh_pipe.json)
export VERILOG_FILES = $(addprefix $(PIPE_ROOT)/,$(PIPE_FILES))
export SDC_FILE = $(PIPE_ROOT)/constraints/srh_pipe_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SID table banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping at the slow corner, LVT first so that flops and clock gates are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map and yosys's own abc pass gave slower logic on ASAP7.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export MAX_ROUTING_LAYER = M6
