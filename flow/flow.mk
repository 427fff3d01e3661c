# Pinega-BSU flow targets, included by the root Makefile

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# CI variant of placement
# CI (CI=true) places in a folder of its own, on 8 threads and without the timing-driven mode of global
# placement. Its checks read the constraints, the macros and the supplies, none of which depend on that
# mode, and the run then keeps within CI's 20 minutes. FLOW_CI_PLACE=1 asks for it outside CI.
FLOW_CI_PLACE ?= $(if $(filter true,$(CI)),1,0)
PLACE_SETTINGS = $(if $(filter 1,$(FLOW_CI_PLACE)),GPL_TIMING_DRIVEN=0)

FLOW_WORK ?= $(FLOW_ROOT)/build/pinega_bsu$(if $(filter 1,$(FLOW_CI_PLACE)),_ci)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pinega_bsu/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOORPLAN_MK ?= $(FLOW_DIR)/floorplan.mk

# The platform sets its own DONT_USE_CELLS, so ours goes on the command line. DFFHQx4 has no scan twin,
# and the clock gates stay usable because the RTL instantiates them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
FLOW_THREADS ?= $(if $(filter 1,$(FLOW_CI_PLACE)),8,4)
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(1) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS = $(call orfs_make,$(FLOW_THREADS))
ORFS_ROUTE = $(call orfs_make,$(ROUTE_THREADS))
OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place place-ci check-place cts route finish flow-force

# Content stamps
# A stage is redone when the hash of its inputs, its settings and the stamp of the stage before it changes.
# The stamp file is rewritten only then, so make compares its date with the stage's database. A stage's
# settings are config.mk down to the heading of the next stage, and the make variables given on the
# command line, except those that set folders, thread counts or the sign-off run.
FLOW_OVERRIDES = $(filter-out FLOW_WORK=% FLOW_THREADS=% FLOW_CI_PLACE=% ROUTE_THREADS=% SIGNOFF_CORES=% CI=% \
  PICTURE_DB=%,$(MAKEOVERRIDES))

define content_stamp
$(FLOW_STAMPS)/$(1).sha: $(3) flow-force
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $$(@D)
	@sed -n '1,/^# $(5)$$$$/p' $(FLOW_DIR)/config.mk > $$@.in
	@cat $(2) $(4) >> $$@.in
	@echo '$(FLOW_DONT_USE) $(VERILOG_FILES) $(FLOW_OVERRIDES) $(PLACE_SETTINGS)' >> $$@.in
	@sha256sum < $$@.in > $$@.new
	@rm $$@.in
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

RTL_INPUTS = $(or $(VERILOG_FILES),$(FLOW_ROOT)/design.json $(wildcard $(FLOW_ROOT)/rtl/*))
SYNTH_INPUTS = $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(FLOW_DIR)/flow.sdc $(FLOW_ROOT)/constraints/func.sdc \
  $(RTL_INPUTS)
FLOORPLAN_INPUTS = $(FLOORPLAN_MK) $(FLOW_DIR)/scan.tcl \
  $(wildcard $(addprefix $(FLOW_DIR)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl))
PLACE_INPUTS = $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/set_rc.tcl $(wildcard $(FLOW_DIR)/slices.tcl)
CTS_INPUTS = $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/route.tcl
ROUTE_INPUTS = $(FLOW_DIR)/route.tcl $(FLOW_DIR)/global_route.tcl
ECO_INPUTS = $(FLOW_DIR)/eco.tcl
SWAP_INPUTS = $(FLOW_DIR)/eco_swap.tcl
FINISH_INPUTS = $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/finish_report.tcl

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),,,Floorplan.*))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/1_synth.odb,$(FLOW_STAMPS)/synth.sha,Placement.*))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_STAMPS)/floorplan.sha,Clock tree.*))
$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(FLOW_STAMPS)/place.sha,Routing.*))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(FLOW_STAMPS)/cts.sha,Routed-block ECO.*))
$(eval $(call content_stamp,eco,$(ECO_INPUTS),$(FLOW_RESULTS)/5_3_fillcell.odb,$(FLOW_STAMPS)/route.sha,Finishing.*))
$(eval $(call content_stamp,swap,$(SWAP_INPUTS),$(FLOW_RESULTS)/5_4_eco.odb,$(FLOW_STAMPS)/eco.sha,end of settings))
$(eval $(call content_stamp,finish,$(FINISH_INPUTS),$(FLOW_RESULTS)/5_route.odb,$(FLOW_STAMPS)/swap.sha,end of settings))

# Synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	CELL_COUNT_DB=$@ CELL_COUNT_REPORT=$(FLOW_WORK)/cell_count_synth.txt \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/count_cells.tcl

# Floorplan, with the scan swap in its last step
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# Placement, with the chains stitched after global placement
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.sha
	$(ORFS) $(PLACE_SETTINGS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	CELL_COUNT_DB=$@ CELL_COUNT_REPORT=$(FLOW_WORK)/cell_count_place.txt \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/count_cells.tcl

# CI: through global placement, then the design checks
place-ci: check-place

check-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(file > $(FLOW_WORK)/check_place.tcl,$(CHECK_PLACE_TCL))
	$(ORFS) run RUN_SCRIPT=$(FLOW_WORK)/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place

# Fails on a constraint that matches nothing, a check_setup finding (unconstrained endpoints among them),
# a macro that is unplaced, outside the core, off the grid or overlapping, and a supply pin without its net.
define CHECK_PLACE_TCL
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set faults {}

sta::redirect_string_begin
read_sdc $$::env(SDC_FILE)
check_setup
set sdc_report [sta::redirect_string_end]
puts $$sdc_report
foreach line [split $$sdc_report "\n"] {
  if {[string match -nocase *warning* $$line]} { lappend faults "sdc: $$line" }
}

set core [$$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] isBlock]} { lappend macros $$inst }
}
foreach inst $$macros {
  set box [$$inst getBBox]
  if {![$$inst isPlaced]} { lappend faults "macro [$$inst getName] is not placed" }
  if {[$$box xMin] < [$$core xMin] || [$$box yMin] < [$$core yMin] || [$$box xMax] > [$$core xMax] || [$$box yMax] > [$$core yMax]} {
    lappend faults "macro [$$inst getName] lies outside the core"
  }
  if {[$$box xMin] % $$grid || [$$box yMin] % $$grid} { lappend faults "macro [$$inst getName] is off the grid" }
  foreach neighbour $$macros {
    set other_box [$$neighbour getBBox]
    if {[string compare [$$neighbour getName] [$$inst getName]] <= 0} continue
    if {[$$box xMin] < [$$other_box xMax] && [$$other_box xMin] < [$$box xMax] && [$$box yMin] < [$$other_box yMax] && [$$other_box yMin] < [$$box yMax]} {
      lappend faults "macro [$$inst getName] overlaps [$$neighbour getName]"
    }
  }
}
puts "check: [llength $$macros] macros"

set supply_pins 0
foreach inst [$$block getInsts] {
  foreach iterm [$$inst getITerms] {
    set type [[$$iterm getMTerm] getSigType]
    if {$$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$$iterm getNet]
    if {$$net eq "NULL" || [$$net getSigType] ne $$type} {
      lappend faults "supply pin [$$inst getName]/[[$$iterm getMTerm] getName] is not on a $$type net"
    }
  }
}
puts "check: $$supply_pins supply pins"

foreach fault [lrange $$faults 0 49] { puts "FAULT $$fault" }
if {[llength $$faults]} { error "check: [llength $$faults] faults" }
puts "check: placed design passes"
endef

# Clock tree: our own stage (flow/clock_tree.tcl) in place of the platform's tree builder
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts

# Routing
# Detailed routing starts only when global routing has left no overflow (global_route stops on it) and
# the repaired design is within ROUTE_SETUP_LIMIT (ps) of setup and ROUTE_HOLD_LIMIT of hold. The repair at
# global route meets setup, and the few paths that the incremental reroute after it leaves short have gained
# on the detailed routes, so up to 40 ps counts as nearly met. Hold may end a few ps short where the repair
# can buffer no further (-0.10 ps in the clean-checkout run of cde747e): the routed-block ECO repairs hold on
# the extracted wires.
ROUTE_THREADS = 8
ROUTE_SETUP_LIMIT = -40
ROUTE_HOLD_LIMIT = -10
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/pinega_bsu/base

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	python3 -c "$$GRT_JUDGEMENT" $(FLOW_LOGS)/5_1_grt.json $(ROUTE_SETUP_LIMIT) $(ROUTE_HOLD_LIMIT)
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route.sdc

# Routed-block ECO (flow/eco.tcl), a stage of its own: it repairs what the extracted wires of the routed
# block still miss and routes the change again. ECO_ENABLE in config.mk turns it on; off, the routed block
# goes on as detailed routing left it.
ECO_ENABLE := $(shell sed -n 's/^export ECO_ENABLE = //p' $(FLOW_DIR)/config.mk)
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/eco.sha
ifeq ($(ECO_ENABLE),1)
	$(ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
else
	@echo "eco: off (ECO_ENABLE in flow/config.mk); the routed block is the detailed route's"
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $@
endif

# Threshold-voltage swap (flow/eco_swap.tcl): the last setup misses, mended by swapping cells for their
# faster twins of the same layout, so that no wire moves. Its result is the routed database that
# finishing reads.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/swap.sha
	$(ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_DIR)/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap
	cp $(FLOW_RESULTS)/5_5_swap.odb $@

define GRT_JUDGEMENT
import json, sys
metrics = json.load(open(sys.argv[1]))
setup = float(metrics["globalroute__timing__setup__ws"])
hold = float(metrics["globalroute__timing__hold__ws"])
print(f"global route: worst setup slack {setup:.1f}, worst hold slack {hold:.1f}")
if setup < float(sys.argv[2]) or hold < float(sys.argv[3]):
    sys.exit("global route: timing too far from met for detailed routing")
endef
export GRT_JUDGEMENT

# Finishing: fill cells come with routing, then the final report and the GDS
finish: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/finish.sha
	$(ORFS) do-finish do-gds

flow-force:
