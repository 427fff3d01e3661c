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

# Constraints
# The flow reads the functional constraints through flow.sdc, which leaves scan_en free for the repairs.
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc
export SDC_FILE = $(FLOW_SDC_FILE)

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
# The stock adder map (FAx1, HAxp5) and the built-in ABC pass give adders too slow for 1 GHz at SS, and the
# stock ABC script turns the prefix adders back into ripples: synth.tcl maps with abc.script instead.
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIER_SEPARATOR = .
export ABC_CLOCK_PERIOD_IN_PS = 1000
export TMPDIR = /tmp

# Floorplan, macros, pins and power grid
FLOORPLAN_MK ?= $(FLOW_DIR)/floorplan.mk
include $(FLOORPLAN_MK)

# Scan
# The same script swaps the flops for scan flops after the floorplan and stitches the chains after global placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl

# Placement and repair
export TNS_END_PERCENT = 100

# Placement density
# At the platform's 0.60 the cells filled the north-west of the core and left its south-east quarter empty
# (run 10). Nets from the ingress slices on the west edge then found no vertical tracks there and were
# routed 150 to 215 um long for 65 to 95 um spans, and their BUFx2 drivers missed the slew limit by up to
# 169 ps. At 0.50 the cells spread over the whole free area.
export PLACE_DENSITY = 0.50

# Wire parasitics of every estimate, fitted to the extraction of a routed block (flow/set_rc.tcl). With the
# platform's values the worst setup path of run 08 read +53.4 ps at global route and -2.4 ps extracted; with
# the fitted ones it read +2.0 ps.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Clock tree (flow/clock_tree.tcl, in place of the platform's tree builder)
# Every register group of at most CLOCK_LEAF_FLOPS flops within CLOCK_LEAF_SPAN um gets its own leaf driver,
# a copy of its clock gate or a buffer. Above them a tree cuts the leaf drivers into four parts per level down
# to CLOCK_NODE_FANOUT per buffer, fed from the port by a trunk repeated every CLOCK_TRUNK_STEP um. The SRAMs
# hang on tree level CLOCK_SRAM_LEVEL and keep a lead of CLOCK_SRAM_LEAD ps in the balancing, which pads
# early branches up to the branch at CLOCK_BALANCE_PERCENTILE of the means. Branches with input port
# registers keep a lead of CLOCK_PORT_LEAD ps. At the 90th percentile (run 14) 677 balancing buffers padded
# half of the 675 leaf drivers and the mean clk insertion ended at 361 ps extracted, against 350. At the 60th
# the tree-stage trial on run 14's placement placed 112 balancing buffers, with the balance point 23 ps lower.
export CLOCK_LEAF_FLOPS = 24
export CLOCK_LEAF_SPAN = 24
export CLOCK_NODE_FANOUT = 12
export CLOCK_TRUNK_STEP = 90
export CLOCK_SRAM_LEVEL = 3
export CLOCK_SRAM_LEAD = 60
export CLOCK_PORT_LEAD = 25
export CLOCK_BALANCE_PERCENTILE = 60

# Hold is repaired at the fast corner from the tree on, 10 ps above zero. Every ps of margin costs hold
# buffers on the scan chains: on the first tree 1,900 endpoints were below 0 ps, 3,500 below 10 ps and 9,900
# below 20 ps. A margin of 20 ps asked for 11,483 buffers at the tree, reached the repair's cap of 20 % of the
# instances with hold still 17 ps short, and crowded global routing into overflow. What the extracted wires
# leave short after routing is repaired by the routed-block ECO.
export HOLD_SLACK_MARGIN = 10

# Margins for routing
# Run 06 lost 22 ps of setup and about 25 ps of hold from global route to the routed, extracted block
# (WNS +3.1 ps to -18.7 ps; hold -14.7 ps at sign-off with a 10 ps margin), so repair aims 25 ps of setup
# above zero. Hold repair aims HOLD_SLACK_MARGIN (10 ps) above zero, as at the tree. Two clock-gate enables
# ended 2 % over the Liberty slew limit at SS: the design repair keeps 10 % below it.
export SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Routed-block ECO (flow/eco.tcl): the margins of its repair on the extracted wires, in ps
# Hold gets 10 ps, since the whole-block route after the repair moves each path by a few ps.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
# The block is extracted in a session of its own, since extraction rewrites the wires in its database in a
# form that the router reads back with vias missing (run 08: 954,047 violations at 30 % of the first pass).
# A route of the changed nets alone keeps the existing wires in every worker: on run 09's block it held
# 26.4 GB at 20 % of its first pass, growing by about 7 GB for each tenth, and was stopped by the kernel. So
# every signal wire is taken up and the block is routed again on its guides, as in the first detailed
# route. When the repair changes nothing, the wires stay.
export ECO_ENABLE = 1
export ECO_ROUTE = all

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/finish_report.tcl

# Threshold-voltage swap (flow/eco_swap.tcl): margins in ps, timed one corner and mode per session
# Setup is mended to 5 ps above sign-off's limit; no swap may take a cell's hold slack below 3 ps in any
# corner or mode. Rounds stop earlier once setup is met or no cell is left to try.
export SWAP_SETUP_MARGIN = 5
export SWAP_HOLD_MARGIN = 3
export SWAP_ROUNDS = 4
