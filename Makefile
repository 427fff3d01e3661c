# Pinega-BSU build, checks and hand-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/pinega_bsu.toml
SIGNOFF_CORES ?= 8
LANES := 6

.DEFAULT_GOAL := test
PHONY_OWN = negatives
.PHONY: $(PHONY_OWN) power-sources power-sources-check test model-test vectors vectors-check function early check-floorplan reset-x reset-sync signoff scan-shift check-slices picture clock-breakdown power-groups sram-lead

include flow/flow.mk
include flow/handoff.mk
include tb/bench.mk

# What CI runs on every landing
test: model-test vectors-check function reset-sync place-ci check-floorplan early reset-x

# Reference model and generated cases
model-test:
	python3 model/test_model.py

vectors:
	python3 model/gen_cases.py --lanes $(LANES)

# The committed cases must be what the generator writes today.
vectors-check:
	rm -rf build/cases
	python3 model/gen_cases.py --lanes $(LANES) --out build/cases > /dev/null
	diff -r -q -x README.rst build/cases tests/cases

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps on the globally placed database
early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# Floorplan and scan targets on the globally placed database
FLOORPLAN_CHECK_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
check-floorplan: $(FLOORPLAN_CHECK_DB)
	FLOORPLAN_DB=$(abspath $(FLOORPLAN_CHECK_DB)) timeout 900 $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

# Four-state reset simulation in Icarus
reset-x:
	scripts/reset_x.sh

# Icarus run of the reset synchronizers: each synchronized reset changes only at a rising edge of its clock
reset-sync:
	scripts/reset_sync.sh

# Scan shift through every chain of the final netlist
scan-shift: $(FLOW_RESULTS)/6_final.odb
	scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/scan_chains.txt

# Every scripted register in its band and order after routing
check-slices: $(FLOW_RESULTS)/6_final.odb
	SLICES_DB=$(FLOW_RESULTS)/6_final.odb timeout 900 openroad -no_init -no_splash -exit scripts/check_slices.tcl

# Each own check once on a bad input, made from the final database and the hand-off views (scripts/negatives.sh)
negatives: $(FLOW_RESULTS)/6_final.odb
	scripts/negatives.sh $(FLOW_RESULTS)/6_final.odb $(HANDOFF_DIR)

# Cells added by each stage, hold buffers by endpoint class and clk insertion by branch
BREAKDOWN_FROM ?= $(FLOW_RESULTS)
BREAKDOWN_STAGES ?= place=3_place tree=4_cts grt=5_1_grt route=5_3_fillcell eco=5_4_eco swap=5_route final=6_final
BREAKDOWN_REPORT ?= $(FLOW_WORK)/clock_breakdown.txt
BREAKDOWN_RUN ?= $(BREAKDOWN_FROM) at commit $(shell git rev-parse --short HEAD)
clock-breakdown:
	BREAKDOWN_DBS='$(foreach stage,$(BREAKDOWN_STAGES),$(subst =,=$(BREAKDOWN_FROM)/,$(stage)).odb)' \
	  BREAKDOWN_REPORT=$(BREAKDOWN_REPORT) BREAKDOWN_WORK=$(FLOW_WORK)/clock_breakdown BREAKDOWN_RUN='$(BREAKDOWN_RUN)' \
	  timeout 7200 $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_breakdown.tcl RUN_LOG_NAME_STEM=7_clock_breakdown

# Write-back registers' clock arrival after their SRAM, by lane, with the SRAM input hold buffers, from the
# fast corner of make clock-breakdown
sram-lead:
	python3 scripts/sram_lead.py $(FLOW_WORK)/clock_breakdown/final_fast.txt

# Power on the workload by cause (SRAMs, registers, clock gates, tree cells, hold buffers), from the
# per-instance table of the last full sign-off run
POWER_GROUPS_FROM ?= build/signoff/pinega_bsu
power-groups:
	@mkdir -p $(FLOW_WORK); status=0; \
	python3 scripts/power_groups.py $(POWER_GROUPS_FROM)/power/instances.tsv $(POWER_GROUPS_FROM)/report.json \
	  $(SIGNOFF_CONFIG) "$(POWER_GROUPS_FROM) at commit $(shell git rev-parse --short HEAD)" \
	  > $(FLOW_WORK)/power_groups.txt || status=1; cat $(FLOW_WORK)/power_groups.txt; exit $$status

# Layout picture for the README
PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash scripts/layout_picture.tcl

# Full sign-off from a clean checkout, then the project's own checks
# The command's verdict and each own check are all reached and reported, and any failure fails the target.
# The hand-off views are built first, because sign-off compares the committed ones with them.
signoff: finish
	status=0; \
	$(MAKE) power-sources-check || status=1; \
	if $(MAKE) handoff; then echo "make signoff: handoff passed"; else echo "make signoff: handoff FAILED"; status=1; fi; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/pinega_bsu -j $(SIGNOFF_CORES) || status=1; \
	for check in power-groups scan-shift check-slices check-targets reset-x reset-sync negatives; do \
	  if $(MAKE) $$check; then echo "make signoff: $$check passed"; else echo "make signoff: $$check FAILED"; status=1; fi; \
	done; \
	exit $$status

# Bump feed points for static IR drop
# flow/pdn.tcl writes them from the die and the M9 straps. signoff/power_sources.toml is that output under a
# [power] header, and must equal what the flow wrote for this floorplan.
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	{ echo "# Generated by flow/pdn.tcl at the floorplan and copied here by 'make power-sources'; do not edit."; \
	  echo "[power]"; grep -v '^#' $(FLOW_RESULTS)/power_sources.toml; } > signoff/power_sources.toml

power-sources-check: $(FLOW_RESULTS)/2_floorplan.odb
	{ echo "# Generated by flow/pdn.tcl at the floorplan and copied here by 'make power-sources'; do not edit."; \
	  echo "[power]"; grep -v '^#' $(FLOW_RESULTS)/power_sources.toml; } | diff - signoff/power_sources.toml
