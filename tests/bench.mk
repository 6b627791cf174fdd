# ---------------------------------------------------------------------------
# bench.mk  Top-level testbench runs in Verilator and the simulator
# ---------------------------------------------------------------------------

# Include after tools/tools.mk and run from the project root; the runs are
# the plusargs entries of the bench in design.json

BENCH_PYTHON  ?= python3
BENCH_JSON     = design.json
BENCH_BUILD    = build/bench
BENCH_THREADS  = 2

bench_field = $(shell $(BENCH_PYTHON) -c 'import json; d = json.load(open("$(BENCH_JSON)")); print(" ".join($(1)))')

BENCH_RTL     = $(call bench_field,d["files"])
BENCH_SOURCES = $(call bench_field,d["bench"]["files"])
BENCH_TB      = $(call bench_field,[d["bench"]["top"]])
BENCH_PERIOD  = $(call bench_field,[str(d["clocks"][0]["period_ns"])])
BENCH_MODELS  = $(wildcard tests/models/*.v)

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------

.PHONY: bench-cases
bench-cases:
	$(BENCH_PYTHON) tests/gen_cases.py

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# $(1) is the command that runs one plusargs entry, $(2) the log folder.
# A run passes when its last printed line is BENCH PASS and no line says
# BENCH FAIL; lines that Verilator prints after $finish start with '-'.
define bench_runs
	@mkdir -p $(2)
	@$(BENCH_PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))' > $(2)/runs.txt
	@passed=0; failed=0; \
	while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    log=$(2)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(1) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^-' $$log | grep -v '^\s*$$' | tail -n 1); \
	    cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        printf 'PASS %-40s %8s cycles %6.2f s\n' "$$name" "$$cycles" "$$seconds"; \
	        passed=$$((passed + 1)); \
	    else \
	        printf 'FAIL %-40s %8s cycles %6.2f s  %s\n' "$$name" "$$cycles" "$$seconds" "$$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(2)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------

BENCH_VERILATOR = $(BENCH_BUILD)/verilator/V$(BENCH_TB)

$(BENCH_VERILATOR): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_JSON)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --threads 1 -j $(BENCH_THREADS) --top-module $(BENCH_TB) \
	    -Mdir $(BENCH_BUILD)/verilator/obj -o ../$(@F) \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator/build.log 2>&1

.PHONY: bench-verilator
bench-verilator: $(BENCH_VERILATOR)
	$(call bench_runs,$(BENCH_VERILATOR),$(BENCH_BUILD)/verilator/runs)

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

.PHONY: bench-simulator
bench-simulator:
	@mkdir -p $(BENCH_BUILD)/simulator
	printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/simulator/files.f
	$(call bench_runs,$(call simulate_top,$(BENCH_BUILD)/simulator/files.f,$(BENCH_TB)),$(BENCH_BUILD)/simulator/runs)
