# Floorplan, pins, power grid and register slices of pinega_bsu
FLOORPLAN_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Outline
# Expected placed standard-cell area without taps, in um2: at LANES = 6 the placed cells (scan flops and
# repair buffers included) and the hold buffers that the placed netlist needs at the fast corner.
# The outline is 2:1 with the long edge west and holds cells, taps and SRAMs at FLOORPLAN_UTILIZATION percent.
export FLOORPLAN_CELL_AREA ?= 10530
export FLOORPLAN_UTILIZATION ?= 54
export PRE_FLOORPLAN_TCL = $(FLOORPLAN_HOME)/floorplan.tcl

# Pins, placed at the floorplan so that the stock pin placer is skipped
export FOOTPRINT_TCL = $(FLOORPLAN_HOME)/pins.tcl

# SRAM grid and the rows kept clear around it
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_HOME)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
# Strap sets given as width, spacing, pitch and offset from the core edge in um. The pin placer reads the
# M5 and M6 sets too, so that no pin lands under a strap.
export PDN_TCL = $(FLOORPLAN_HOME)/pdn.tcl
export PDN_M5_STRAPS = 0.12 0.072 5.4 0.3
export PDN_M6_STRAPS = 0.288 0.096 5.376 1.0
export PDN_M7_STRAPS = 0.544 0.544 10.8 2.0
export PDN_M8_STRAPS = 1.6 3.4 10.0 2.0
export PDN_M9_STRAPS = 1.6 3.4 10.0 2.0

# Bit-sliced registers, placed ahead of global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOORPLAN_HOME)/slices.tcl
