# Testbench build and case runs with Verilator (make -f tb/bench.mk bench, from the project root)

BENCH_DIR     ?= build/tb
BENCH_DESIGN  ?= design.json
BENCH_RTL     ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_DESIGN))
BENCH_MODELS  ?= tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v
BENCH_TB      ?= tb/pinega_bsu_tb.sv
BENCH_PERIOD  ?= 1.0
BENCH_JOBS    ?= 4
BENCH_BINARY  := $(BENCH_DIR)/obj/Vpinega_bsu_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_DESIGN)
	@test -n "$(BENCH_RTL)" || { echo "no RTL files in $(BENCH_DESIGN)"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --no-sched-zero-delay \
	  --top-module pinega_bsu_tb -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, after the trailer of Verilator, is BENCH PASS and no line says
# BENCH FAIL.
bench: $(BENCH_BINARY)
	python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	  $(BENCH_DESIGN) > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "no bench runs in $(BENCH_DESIGN)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-22s %-5s %6.2f s  %s\n' "$$name" "$$verdict" "$$seconds" \
	    "$$(grep -m1 'BENCH FAIL' $$log | cut -c1-200)"; \
	  grep '^FIGURE' $$log | sed 's/^/    /' || true; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0 || { echo "$$failed bench runs failed"; exit 1; }
