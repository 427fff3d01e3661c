# Release 1.2 as a functional ECO on release 1.1's final database, included by the root Makefile
#
# Release 1.1's sources, flow and views stay as they are. The release 1.2 change to RTL, bench, model and
# cases is eco/release-1.2.patch, applied here to a copy, and everything of release 1.2 is built in
# build/pinega_bsu_eco.

ECO_WORK = $(FLOW_ROOT)/build/pinega_bsu_eco
ECO_SRC = $(ECO_WORK)/src
ECO_RESULTS = $(ECO_WORK)/results/asap7/pinega_bsu/base
ECO_PATCH = $(FLOW_ROOT)/eco/release-1.2.patch
ECO_COPIED = rtl tb model tests design.json
ECO_CONFIG = signoff/pinega_bsu_eco.toml
ECO_THREADS ?= 8

.PHONY: eco-src eco-bench eco-synth eco-patch eco eco-handoff eco-views eco-vectors-check eco-function \
  eco-scan-shift eco-check-slices eco-check-targets eco-reset-x eco-reset-sync eco-negatives eco-frozen-check \
  eco-power-groups

# Patched sources
# The copy is made again only when the patch or a copied file changes by content. patch runs without fuzz, so
# a patch that no longer fits its originals stops here.
ECO_ORIGINALS = $(shell cd $(FLOW_ROOT) && find $(ECO_COPIED) -type f | sort)

eco-src: $(ECO_SRC)/patch.sha

$(ECO_SRC)/patch.sha: flow-force
	@mkdir -p $(ECO_WORK)
	@cd $(FLOW_ROOT) && sha256sum $(ECO_PATCH) $(ECO_ORIGINALS) > $(ECO_WORK)/patch.sha.new
	@if cmp -s $(ECO_WORK)/patch.sha.new $@; then rm $(ECO_WORK)/patch.sha.new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  (cd $(FLOW_ROOT) && cp -r --parents $(ECO_ORIGINALS) $(ECO_SRC)/) && \
	  patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) && \
	  mv $(ECO_WORK)/patch.sha.new $@ && echo "eco-src: patched sources written"; fi

RELEASE_RTL = $(shell cd $(FLOW_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL = $(shell test -f $(ECO_SRC)/design.json && cd $(FLOW_ROOT) && python3 -c \
  'import json, sys; print(" ".join("$(FLOW_ROOT)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

# The patched cases must be what the patched generator writes.
eco-vectors-check: eco-src
	rm -rf $(ECO_WORK)/cases
	cd $(ECO_SRC) && python3 model/test_model.py
	cd $(ECO_SRC) && python3 model/gen_cases.py --lanes $(LANES) --out $(ECO_WORK)/cases > /dev/null
	diff -r -q -x README.rst $(ECO_WORK)/cases $(ECO_SRC)/tests/cases

# What CI runs on the patched sources: lock, design and bench
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(SIGNOFF_CORES)

# Bench, coverage and mutants on the patched RTL
eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function -j $(SIGNOFF_CORES)

# Synthesis of the patched RTL, with release 1.1's settings, in the ECO's own folder
eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO_WORK) VERILOG_FILES='$(ECO_RTL)'

# Patch stage: the cones into release 1.1's final database
# Release 1.1's database is the start, and make builds it first if it is missing or out of date.
ECO_START_DB = $(FLOW_RESULTS)/6_final.odb
ECO_SYNTH = $(ECO_RESULTS)/1_2_yosys.v
ECO_ORFS = $(call orfs_make,$(ECO_THREADS)) WORK_HOME=$(ECO_WORK)

# Only the outer make knows the ECO's stages: the synthesis runs this Makefile again with the ECO's folder as
# the flow's. The cone list is rewritten only when its content changes, so the patch stage follows content.
ifneq ($(abspath $(FLOW_WORK)),$(abspath $(ECO_WORK)))
$(ECO_RESULTS)/eco_cones.txt: eco-synth $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/eco/changed_registers.txt \
  $(FLOW_DIR)/functional_eco_cones.py
	python3 $(FLOW_DIR)/functional_eco_cones.py $(ECO_SYNTH) $(FLOW_RESULTS)/1_2_yosys.v \
	  $(FLOW_ROOT)/eco/changed_registers.txt $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/eco_1_patch.odb: $(ECO_RESULTS)/eco_cones.txt $(ECO_START_DB) $(FLOW_DIR)/functional_eco.tcl \
  $(FLOW_DIR)/functional_eco_place.tcl
	rm -f $(ECO_WORK)/eco_times.txt
	$(call eco_time,patch,start)
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/functional_eco.tcl RUN_LOG_NAME_STEM=eco_1_patch \
	  ECO_START_DB=$(ECO_START_DB) ECO_CONES=$< ECO_CHAINS_IN=$(FLOW_RESULTS)/scan_chains.txt ECO_LEAF_LIMIT=25
	$(call eco_time,patch,end)

eco-patch: $(ECO_RESULTS)/eco_1_patch.odb
endif

# Route, repair, route and final stages
# The route stage routes only the listed nets and holds every other wire (flow/functional_eco_route.tcl). The
# repair stage mends hold, slew and capacitance on the ECO's nets from the extracted wires, and its own new
# cells are routed the same way.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 10
ECO_ROUTE_ITERATIONS = 8
ECO_ROUTE_ROUNDS = 8

ifneq ($(abspath $(FLOW_WORK)),$(abspath $(ECO_WORK)))
# Each stage's start and end, for the time from release 1.1's database to the views
eco_time = echo "$$(date +%s) $(1) $(2)" >> $(ECO_WORK)/eco_times.txt

# A pass that reaches its round limit leaves unfinished.odb and the nets of its last round, and the next pass
# starts from them with no partners. In run 17 the marks against held wires fell to about 30 by round 6 and
# stayed there, while the partners that the pass collected grew its pending set from 73 to 107 nets between
# rounds 9 and 13. A second pass from 83 nets ended with no such mark after 11 rounds. So a pass stops after
# 8 rounds.
ECO_ROUTE_PASSES = 6
eco_route = $(call eco_time,$(basename $(notdir $(3))),start); \
	if [ ! -s $(2) ]; then echo "eco: no nets to route"; cp $(1) $(3); else \
	  stem=$(basename $(notdir $(3))); db=$(1); nets=$(2); pass=1; log=$$stem; work=$(ECO_WORK)/route_$$stem; \
	  while rm -f $$work/unfinished.odb; ! $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/functional_eco_route.tcl \
	      RUN_LOG_NAME_STEM=$$log ECO_ROUTE_DB=$$db ECO_ROUTE_NETS=$$nets ECO_ROUTE_OUT=$(3) ECO_ROUTE_WORK=$$work \
	      ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS); do \
	    if [ ! -f $$work/unfinished.odb ] || [ $$pass -ge $(ECO_ROUTE_PASSES) ]; then exit 1; fi; \
	    db=$$work/unfinished.odb; nets=$$work/nets.txt; pass=$$((pass + 1)); log=$${stem}_pass$$pass; \
	    work=$(ECO_WORK)/route_$${stem}_pass$$pass; echo "eco route: pass $$pass from $$db"; \
	  done; fi; $(call eco_time,$(basename $(notdir $(3))),end)

$(ECO_RESULTS)/eco_2_route.odb: $(ECO_RESULTS)/eco_1_patch.odb $(FLOW_DIR)/functional_eco_route.tcl
	$(call eco_route,$<,$(ECO_RESULTS)/eco_changed_nets.txt,$@)

$(ECO_RESULTS)/eco_3_repair.odb: $(ECO_RESULTS)/eco_2_route.odb $(FLOW_DIR)/functional_eco_repair.tcl
	$(call eco_time,repair,start)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/functional_eco_repair.tcl RUN_LOG_NAME_STEM=eco_3_repair \
	  ECO_REPAIR_IN=$< ECO_NEW_CELLS=$(ECO_RESULTS)/eco_new_cells.txt \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(call eco_time,repair,end)

$(ECO_RESULTS)/eco_4_route.odb: $(ECO_RESULTS)/eco_3_repair.odb $(FLOW_DIR)/functional_eco_route.tcl
	$(call eco_route,$<,$(ECO_RESULTS)/eco_repair_nets.txt,$@)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_4_route.odb $(FLOW_DIR)/functional_eco_final.tcl
	$(call eco_time,final,start)
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/functional_eco_final.tcl RUN_LOG_NAME_STEM=eco_5_final ECO_FINAL_IN=$<
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/pin_order.tsv $(ECO_RESULTS)/pin_order.tsv
	$(ECO_ORFS) do-gds
	$(call eco_time,final,end)

eco: $(ECO_RESULTS)/6_final.odb

# Hand-off views of release 1.2, built as release 1.1's from the ECO's final database
eco-handoff: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory handoff FLOW_WORK=$(ECO_WORK)
	@$(call eco_time,handoff,end)

eco-views: eco-handoff
	@$(call eco_time,views,end)
	mkdir -p $(FLOW_ROOT)/eco/views
	cp $(addprefix $(ECO_WORK)/handoff/,$(HANDOFF_TEXT)) $(FLOW_ROOT)/eco/views/
endif

# The gates that the patch stage swept must be the ones that signoff/pinega_bsu_eco.toml lists under
# [frozen] except, and every register that it replaced must be listed there too.
eco-frozen-check:
	python3 -c "$$ECO_FROZEN_CHECK" $(ECO_CONFIG) $(ECO_RESULTS)/eco_removed_cells.txt

define ECO_FROZEN_CHECK
import re, sys, tomllib
listed = set(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"])
removed = [line.split() for line in open(sys.argv[2]) if line.strip()]
swept = set(words[0] for words in removed if words[1:] not in (["spacer"], ["replaced"]))
replaced = set(words[0].replace("\\", "") for words in removed if words[1:] == ["replaced"])
gates = set(name for name in listed if re.fullmatch(r"_\d+_|input\d+", name))
if gates != swept:
    sys.exit(f"eco-frozen-check: the patch swept {sorted(swept - gates)} that [frozen] does not list, and [frozen] lists {sorted(gates - swept)} that it did not sweep")
if replaced - listed:
    sys.exit(f"eco-frozen-check: [frozen] does not list the replaced registers {sorted(replaced - listed)}")
print(f"eco-frozen-check: the {len(swept)} swept gates are those listed under [frozen] except, with the {len(replaced)} replaced registers")
endef
export ECO_FROZEN_CHECK

# Own checks on the ECO block, each as for release 1.1
eco-scan-shift:
	SCAN_SHIFT_BUILD=build/scan_shift_eco scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/scan_chains.txt

eco-check-slices:
	SLICES_DB=$(ECO_RESULTS)/6_final.odb timeout 900 openroad -no_init -no_splash -exit scripts/check_slices.tcl

eco-check-targets:
	$(MAKE) --no-print-directory check-targets TARGETS_DB=$(ECO_RESULTS)/6_final.odb

eco-reset-x: eco-src
	RESET_X_RTL='$(ECO_RTL)' scripts/reset_x.sh

# The three synchronized resets may change only at a rising edge of their own clocks. The bench cannot see
# them, since it may not reach inside the block.
eco-reset-sync: eco-src
	RESET_SYNC_RTL='$(ECO_RTL)' RESET_SYNC_TB=$(ECO_SRC)/tb/reset_sync_tb.sv scripts/reset_sync.sh

# Each own check once on a bad input made from the ECO block, and the [frozen] list check on a list that
# lacks the first swept gate. The floorplan check's bad input comes from release 1.1's placed database, which
# the ECO shares.
eco-negatives:
	ln -sf $(FLOW_RESULTS)/3_3_place_gp.odb $(ECO_RESULTS)/3_3_place_gp.odb
	RESET_X_RTL='$(ECO_RTL)' scripts/negatives.sh $(ECO_RESULTS)/6_final.odb $(ECO_WORK)/handoff
	mkdir -p build/negatives_eco
	sed "0,/\"_[0-9]*_\",/s///" $(ECO_CONFIG) > build/negatives_eco/pinega_bsu_eco.toml
	if python3 -c "$$ECO_FROZEN_CHECK" build/negatives_eco/pinega_bsu_eco.toml $(ECO_RESULTS)/eco_removed_cells.txt; then \
	  echo "NEGATIVES FAIL eco-frozen-check passed a [frozen] list without a swept gate"; exit 1; fi
	@echo "eco-negatives: eco-frozen-check refused the short list"
	if RESET_SYNC_RTL='$(RELEASE_RTL)' RESET_SYNC_TB=$(ECO_SRC)/tb/reset_sync_tb.sv RESET_SYNC_BUILD=build/negatives_eco/reset_sync \
	  scripts/reset_sync.sh > build/negatives_eco/reset_sync.log 2>&1; then \
	  echo "NEGATIVES FAIL reset-sync passed release 1.1's synchronizers"; exit 1; fi
	grep -q "^RESET-SYNC FAIL u_reset_sync.reset_out_n went to 0 at .*, not at a rising edge of clk" build/negatives_eco/reset_sync.log
	@echo "eco-negatives: reset-sync refused release 1.1's synchronizers"

# Power by cause, from the ECO's sign-off run
eco-power-groups:
	$(MAKE) --no-print-directory power-groups POWER_GROUPS_FROM=build/signoff/pinega_bsu_eco SIGNOFF_CONFIG=$(ECO_CONFIG) \
	  FLOW_WORK=$(ECO_WORK)
