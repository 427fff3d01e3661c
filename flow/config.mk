# Pinega-BSU design configuration for the ORFS make flow

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = pinega_bsu
export DESIGN_NICKNAME = pinega_bsu
export PLATFORM = asap7

# Sources
DESIGN_JSON := $(PROJECT_DIR)/design.json
VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_FILES
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
# Synthesis maps at the slow corner, and every OpenROAD step repairs against both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LVT comes first, so flops, clock buffers, taps and ties are LVT. SLVT must stay under 25 % of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The stock adder map (FAx1, HAxp5) and the built-in ABC pass give adders too slow for 1 GHz at SS.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIER_SEPARATOR = .
export TMPDIR = /tmp

# Floorplan, macros, pins and power grid
FLOORPLAN_MK ?= $(FLOW_DIR)/floorplan.mk
include $(FLOORPLAN_MK)

# Scan
# The same script swaps the flops for scan flops after the floorplan and stitches the chains after global placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl

# Placement and repair
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100
