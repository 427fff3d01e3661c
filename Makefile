# Pinega-BSU build, checks and hand-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/pinega_bsu.toml
SIGNOFF_CORES ?= 8
LANES := 6

.DEFAULT_GOAL := test
.PHONY: test model-test vectors vectors-check function early check-floorplan reset-x signoff scan-shift check-slices picture

include flow/flow.mk
include flow/handoff.mk
include tb/bench.mk

# What CI runs on every landing
test: model-test vectors-check function place-ci check-floorplan early reset-x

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
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOORPLAN_DB=$(FLOW_RESULTS)/3_3_place_gp.odb timeout 900 $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

# Four-state reset simulation in Icarus
reset-x:
	scripts/reset_x.sh

# Scan shift through every chain of the final netlist
scan-shift: $(FLOW_RESULTS)/6_final.odb
	scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/scan_chains.txt

# Every scripted register in its band and order after routing
check-slices: $(FLOW_RESULTS)/6_final.odb
	SLICES_DB=$(FLOW_RESULTS)/6_final.odb timeout 900 openroad -no_init -no_splash -exit scripts/check_slices.tcl

# Layout picture for the README
PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash scripts/layout_picture.tcl

# Full sign-off from a clean checkout, then the project's own checks
signoff: finish
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/pinega_bsu -j $(SIGNOFF_CORES)
	$(MAKE) scan-shift check-slices check-targets reset-x handoff
