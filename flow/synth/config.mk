PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DESIGN_JSON = $(PROJECT_ROOT)/design.json

# design
export PLATFORM = asap7
export DESIGN_NAME := $(shell python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" $(DESIGN_JSON))
export DESIGN_NICKNAME = nyala_pmi
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/nyala_pmi_func.sdc
export WORK_HOME ?= $(PROJECT_ROOT)/build/synth
export NUM_CORES ?= 4

# macros, as the platform ships them
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# libraries
# Every flavour is loaded, since the RTL instantiates the RVT clock gate and
# the closure may repair with SLVT. Synthesis itself maps to LVT alone, through
# the DONT_USE_CELLS given on make's command line.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# synthesis
# The stock adder map (FAx1, HAxp5) is slow at SS, so adders go to ABC with
# the Kogge-Stone carry map, and the generic ABC pass ahead of mapping is
# skipped. Booth recoding of the multipliers is needed for the scorer's
# product stages to reach 1 GHz.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth/canonicalize.tcl
