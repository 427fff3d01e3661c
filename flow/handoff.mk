# Hand-off views and the project's target check, included by the root Makefile after flow/flow.mk

ifeq ($(FLOW_RESULTS),)
$(error flow/handoff.mk needs flow/flow.mk first)
endif

.PHONY: handoff handoff-force check-targets

# Inputs
# The views are made from the flow's results as they stand, and make handoff never starts the flow. A
# missing result stops it, and a changed one (by content) makes every view again.
HANDOFF_FROM ?= $(FLOW_RESULTS)
HANDOFF_DIR = $(FLOW_WORK)/handoff
HANDOFF_DB = $(HANDOFF_FROM)/6_final.odb
HANDOFF_INPUTS = $(HANDOFF_DB) $(addprefix $(HANDOFF_FROM)/,6_final.gds pin_order.tsv scan_chains.txt)
HANDOFF_SCRIPT = $(FLOW_DIR)/handoff.tcl
HANDOFF_SDC = $(FLOW_ROOT)/constraints/func.sdc

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,pinega_bsu.gds pinega_bsu.lef pinega_bsu.v pinega_bsu_pg.v \
  pinega_bsu_slow.lib pinega_bsu_fast.lib pinega_bsu_slow.spef pinega_bsu_fast.spef \
  func.sdc shift.sdc pin_order.tsv scan_chains.txt)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# The sessions take four threads each, so they run one at a time even under make -j.
.NOTPARALLEL: handoff

$(HANDOFF_DIR)/inputs.sha: handoff-force
	@for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: $$input is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs changed"; fi

handoff-force:

# Copies
$(HANDOFF_DIR)/pinega_bsu.gds: $(HANDOFF_DIR)/inputs.sha
	cp $(HANDOFF_FROM)/6_final.gds $@

$(HANDOFF_DIR)/pin_order.tsv $(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_DIR)/%: $(HANDOFF_DIR)/inputs.sha
	cp $(HANDOFF_FROM)/$* $@

$(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc: $(HANDOFF_DIR)/%: $(FLOW_ROOT)/constraints/%
	@mkdir -p $(@D)
	cp $< $@

# OpenROAD sessions
# One for the abstract and the netlists, and one for each corner's SPEF and Liberty. A session first removes
# what it writes, so that a failed one leaves nothing that looks finished.
handoff_session = rm -f $(2) && timeout 3600 $(ORFS) run RUN_SCRIPT=$(HANDOFF_SCRIPT) \
  RUN_LOG_NAME_STEM=7_handoff_$(1) HANDOFF_VIEW=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_SDC=$(HANDOFF_SDC)

HANDOFF_LAYOUT = $(addprefix $(HANDOFF_DIR)/,pinega_bsu.lef pinega_bsu.v pinega_bsu_pg.v)
$(HANDOFF_LAYOUT) &: $(HANDOFF_DIR)/inputs.sha $(HANDOFF_SCRIPT)
	$(call handoff_session,layout,$(HANDOFF_LAYOUT))

HANDOFF_SLOW = $(addprefix $(HANDOFF_DIR)/pinega_bsu_slow,.lib .spef)
$(HANDOFF_SLOW) &: $(HANDOFF_DIR)/inputs.sha $(HANDOFF_SCRIPT) $(HANDOFF_SDC)
	$(call handoff_session,slow,$(HANDOFF_SLOW))

HANDOFF_FAST = $(addprefix $(HANDOFF_DIR)/pinega_bsu_fast,.lib .spef)
$(HANDOFF_FAST) &: $(HANDOFF_DIR)/inputs.sha $(HANDOFF_SCRIPT) $(HANDOFF_SDC)
	$(call handoff_session,fast,$(HANDOFF_FAST))

# Targets that signoff does not measure
# On the final database by default. TARGETS_STAGE names what the database must have reached: place, cts or
# route.
TARGETS_DB ?= $(FLOW_RESULTS)/6_final.odb
TARGETS_STAGE ?= route
TARGETS_CHAINS ?= $(dir $(TARGETS_DB))scan_chains.txt

check-targets:
	TARGETS_DB=$(abspath $(TARGETS_DB)) TARGETS_STAGE=$(TARGETS_STAGE) TARGETS_CHAINS=$(abspath $(TARGETS_CHAINS)) \
	  TARGETS_SDC=$(FLOW_ROOT)/constraints/func.sdc TARGETS_WORK=$(FLOW_ROOT)/build/handoff/targets \
	  timeout 3600 $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=7_check_targets
