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

.PHONY: eco-src eco-bench eco-synth eco-patch eco eco-handoff eco-views eco-vectors-check eco-function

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
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/functional_eco.tcl RUN_LOG_NAME_STEM=eco_1_patch \
	  ECO_START_DB=$(ECO_START_DB) ECO_CONES=$< ECO_CHAINS_IN=$(FLOW_RESULTS)/scan_chains.txt ECO_LEAF_LIMIT=25

eco-patch: $(ECO_RESULTS)/eco_1_patch.odb
endif
