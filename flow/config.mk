# Synthesis settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = moissanite_hpd
export DESIGN_NICKNAME = moissanite_hpd
export PLATFORM        = asap7

# Sources: the integrator's file list, else every file in rtl/
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := $(patsubst $(PROJECT_ROOT)/%,%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
endif
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Register arrays are mapped to flip-flops word by word, so that they keep the RTL's names
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl

# Slow corner, RVT first so that flops and clock buffers are RVT
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT

# Macros
MACRO_NAMES = fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Keep the unit hierarchy, small modules too, so that cells carry their module's name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map arithmetic for delay: no stock adder cells, one ABC pass at the end
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
