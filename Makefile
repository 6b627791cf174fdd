# ---------------------------------------------------------------------------
# Makefile  Tests, synthesis, layout stages and sign-off of dmrs_jce
# ---------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SUFFIXES:

TOP     = dmrs_jce
PYTHON ?= python3
DESIGN  = design.json
CONFIG  = signoff/$(TOP).toml

include tools/tools.mk

# ---------------------------------------------------------------------------
# Sources named by design.json
# ---------------------------------------------------------------------------

design_field = $(if $(wildcard $(DESIGN)),$(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join($(1)))'))

RTL_FILES   := $(call design_field,d["files"])
RTL_INCLUDE := $(call design_field,d["inc"] or [])
BENCH_TOP   := $(call design_field,[d["bench"]["top"]])
BENCH_FILES := $(call design_field,d["bench"]["files"])
PERIOD_NS   := $(call design_field,[str(d["clocks"][0]["period_ns"])])

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp is rewritten only when the contents of its inputs or the command
# change, so targets behind it are remade on content and not on dates
define refresh_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Help
# ---------------------------------------------------------------------------

.PHONY: help
help:
	@echo 'make test             model self-test, unit tests, the bench and port timing'
	@echo 'make port-timing      reset, handshake and error timing at the ports'
	@echo 'make synth            netlist and cell counts in build/synth'
	@echo 'make floorplan        first layout stage (also scan_swap, place)'
	@echo 'make flow             every layout stage'
	@echo 'make picture          picture of the placed layout'
	@echo 'make early            early sign-off of the placed DEF'
	@echo 'make check-floorplan  floorplan and scan targets of the placed design'
	@echo 'make check-scan-placed scan shift of the placed netlist'
	@echo 'make equivalence      last netlist against the RTL'
	@echo 'make signoff-design   sign-off of the design description alone'
	@echo 'make signoff-bench    sign-off of design and bench'
	@echo 'make signoff-coverage sign-off of design, bench and coverage'
	@echo 'make mutants          mutant runs of the bench'
	@echo 'make checks           reset check, scan shift and gated flops of the final netlist'
	@echo 'make views            hand-off views of the final database'
	@echo 'make clock-figures    clock insertion, skew and slew of the final database'
	@echo 'make power-ratio      idle to full-load power of the final netlist'
	@echo 'make signoff          block to GDS, every sign-off check and the checks above'
	@echo '                      (RECORD=1 writes runs/signoff.csv, SIGNOFF_JOBS=N pins cores)'
	@echo 'make eco-test         tests of the patched sources of revision 1.1'
	@echo 'make eco-flow         revision 1.1 as an ECO on the final database, to GDS'
	@echo 'make eco-checks       reset check, scan shift and gated flops of the ECO'
	@echo 'make eco-equivalence  netlist of the ECO against the patched RTL'
	@echo 'make eco-signoff      sign-off of revision 1.1 and its own checks'
	@echo 'make r12-flow         release 1.2, the patched design laid out again, to GDS'
	@echo 'make r12-recovery     recovery targets of release 1.2 against revision 1.1'
	@echo 'make r12-signoff      sign-off of release 1.2 and its own checks'
	@echo 'make g15-test         tests of release 2.0, the 1.5 GHz speed grade'
	@echo 'make g15-flow         release 2.0 laid out from synthesis, to GDS'
	@echo 'make g15-budgets      power, delay-cell, drop and route budgets of release 2.0'
	@echo 'make g15-signoff      sign-off of release 2.0 and its own checks'
	@echo 'make sq-test          tests of revision 1.3, the RTL of release 3.0'
	@echo 'make sq-flow          release 3.0, the square derivative with spare cells, to GDS'
	@echo 'make sq-metal         revision 1.3 in metal on the spare cells of release 3.0'
	@echo 'make sq-spares        spare cell count, ties and spread of release 3.0'
	@echo 'make sq-signoff       sign-off of release 3.0 and its own checks'
	@echo 'make clean            remove build/'

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

BENCH_DIR = build/bench

.PHONY: test model-test unit-test bench port-timing
test: model-test unit-test bench port-timing

model-test:
	$(PYTHON) -m model.selftest

# Each unit folder brings its own runner: a Python script or a makefile
UNIT_DIRS = $(patsubst %/,%,$(sort $(dir $(wildcard tests/unit/*/*))))

unit-test:
	@failed=0; \
	for folder in $(UNIT_DIRS); do \
	    echo "--- $$folder"; \
	    if [ -f $$folder/run_units.py ]; then \
	        $(PYTHON) $$folder/run_units.py || failed=$$((failed + 1)); \
	    elif [ -f $$folder/Makefile ]; then \
	        $(MAKE) --no-print-directory -C $$folder test || failed=$$((failed + 1)); \
	    else \
	        echo "$$folder has no runner"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call refresh_stamp,$(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS),$(SIMULATE))

# The simulator has no kit cells, so the macro and the clock gate come from
# the project's own models
BENCH_MODELS = $(wildcard tests/models/*.v)

$(BENCH_DIR)/files.f: $(BENCH_DIR)/inputs.sha256
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(addprefix -v ,$(BENCH_MODELS)) \
	    $(RTL_FILES) $(BENCH_FILES) > $@

$(BENCH_DIR)/runs.txt: $(BENCH_DIR)/inputs.sha256
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $@

bench: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(BENCH_DIR)/$$name.log; \
	    if $(call simulate_top,$(BENCH_DIR)/files.f,$(BENCH_TOP)) \
	           $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	       && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] \
	       && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$name"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$name ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The timing figures that the interface specification gives from simulation.
# The run passes only on exit 0 with PASS as its last line, so a crash, a
# missing file or the wall-clock limit fails it
PORT_TIMING_DIR    = build/checks/port_timing
PORT_TIMING_TB     = tests/interface/dmrs_jce_port_timing_tb.sv
PORT_TIMING_WALL_S = 300

port-timing:
	@mkdir -p $(PORT_TIMING_DIR)
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(addprefix -v ,$(BENCH_MODELS)) \
	    $(RTL_FILES) $(PORT_TIMING_TB) > $(PORT_TIMING_DIR)/files.f
	@status=0; \
	timeout $(PORT_TIMING_WALL_S) $(call simulate_top,$(PORT_TIMING_DIR)/files.f,dmrs_jce_port_timing_tb) \
	    > $(PORT_TIMING_DIR)/run.log 2>&1 \
	    || status=$$?; \
	grep -E ' (ok|DIFFERS)$$|^stuck' $(PORT_TIMING_DIR)/run.log || true; \
	last=$$(grep -v '^\s*$$' $(PORT_TIMING_DIR)/run.log | tail -n 1); \
	echo "port-timing: $$last, exit $$status ($(PORT_TIMING_DIR)/run.log)"; \
	[ $$status -eq 0 ] && [ "$$last" = "PASS" ]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR     = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FUNC_SDC      = constraints/$(TOP)_func.sdc
SHIFT_SDC     = constraints/$(TOP)_shift.sdc
SDC_FILES     = $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_common.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call refresh_stamp,$(DESIGN) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH) $(SYNTH_THREADS))

$(SYNTH_DIR)/sources.txt: $(SYNTH_DIR)/inputs.sha256
	{ echo 'top $(TOP)'; \
	  for path in $(RTL_INCLUDE); do echo "include $$path"; done; \
	  for path in $(RTL_FILES); do echo "file $$path"; done; } > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/sources.txt
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_DIR)/sources.txt $(FUNC_SDC) $(SYNTH_DIR) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Each stage is one script run from the project root; it reads the database
# of the stage before it and writes its own database and DEF
FLOW_DIR     = build/flow
REPORTS      = $(FLOW_DIR)/reports
FLOW_STAGES  = floorplan scan_swap place cts repair global_route detail_route eco finish
FLOW_SHARED  = $(filter-out $(FLOW_STAGES:%=flow/%.tcl) flow/picture.tcl flow/views.tcl flow/views.mk,$(wildcard flow/*)) $(LAYOUT_PROCS)
PLACED_DEF   = $(FLOW_DIR)/3_place.def

floorplan_out    = 1_floorplan
scan_swap_out    = 2_scan
place_out        = 3_place
cts_out          = 4_1_cts
repair_out       = 4_2_repair
global_route_out = 5_1_grt
detail_route_out = 5_2_route
eco_out          = 5_3_eco
finish_out       = 6_final

floorplan_in     =
scan_swap_in     = $(FLOW_DIR)/1_floorplan.odb
place_in         = $(FLOW_DIR)/2_scan.odb
cts_in           = $(FLOW_DIR)/3_place.odb
repair_in        = $(FLOW_DIR)/4_1_cts.odb
global_route_in  = $(FLOW_DIR)/4_2_repair.odb
detail_route_in  = $(FLOW_DIR)/5_1_grt.odb
eco_in           = $(FLOW_DIR)/5_2_route.odb
finish_in        = $(FLOW_DIR)/5_3_eco.odb

# The final stage also writes the GDS, and stops on a miss that the pending
# list of sign-off does not name
finish_more_out  = $(FLOW_DIR)/6_final.gds
finish_more_in   = signoff/pending

define flow_stage
$(FLOW_DIR)/$($(1)_out).sha256: $($(1)_in) $(SYNTH_NETLIST) FORCE
	$$(call refresh_stamp,flow/$(1).tcl $(FLOW_SHARED) $(SYNTH_NETLIST) $(SDC_FILES) $($(1)_in) $($(1)_more_in),$(PNR))

$(FLOW_DIR)/$($(1)_out).odb $(FLOW_DIR)/$($(1)_out).def $($(1)_more_out) &: $(FLOW_DIR)/$($(1)_out).sha256
	@mkdir -p $(REPORTS) $(FLOW_DIR)/logs
	NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) IN_DB=$($(1)_in) \
	OUT_DB=$(FLOW_DIR)/$($(1)_out).odb OUT_DEF=$(FLOW_DIR)/$($(1)_out).def \
	REPORTS=$(REPORTS) THREADS=$(THREADS) \
	    $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@for file in $(FLOW_DIR)/$($(1)_out).odb $(FLOW_DIR)/$($(1)_out).def $($(1)_more_out); do \
	    test -s $$$$file || { echo "$(1) wrote no $$$$file"; exit 1; }; \
	    touch $$$$file; \
	done

.PHONY: $(1)
$(1): $(FLOW_DIR)/$($(1)_out).odb
endef

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# The last stage whose database exists, read by the picture and equivalence
FLOW_DATABASES = $(foreach stage,$(FLOW_STAGES),$(FLOW_DIR)/$($(stage)_out).odb)
LAST_DATABASE  = $(lastword $(wildcard $(FLOW_DATABASES)))
LAST_DEF       = $(if $(LAST_DATABASE),$(LAST_DATABASE:.odb=.def),$(PLACED_DEF))

.PHONY: flow picture
flow: $(FLOW_DIR)/$($(lastword $(FLOW_STAGES))_out).odb

picture: $(LAST_DEF)
	@mkdir -p $(FLOW_DIR)/logs
	DEF=$(LAST_DEF) PICTURE=$(FLOW_DIR)/layout.png \
	    $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 30 $(FLOW_DIR)/logs/picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Hand-off views and final figures
# ---------------------------------------------------------------------------

# Included here because the checks below name its netlist
include flow/views.mk

# Revision 1.1, built as a functional ECO on the final database. The copy of
# the sources that the ECO patches has no eco/ of its own
include $(wildcard eco/eco.mk)

# Release 1.2, the patched design laid out again from synthesis for power
include $(wildcard r12/r12.mk)
include $(wildcard g15/g15.mk)

# Release 3.0, the square derivative of release 2.0 with spare cells
include $(wildcard square/square.mk)

# ---------------------------------------------------------------------------
# Checks of the layout
# ---------------------------------------------------------------------------

# Cores for a sign-off run; empty leaves the choice to the command
SIGNOFF_JOBS ?=
signoff_jobs  = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: early early-synth check-floorplan
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) $(signoff_jobs) --out build/signoff_early

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) $(signoff_jobs) --out build/signoff_early_synth

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# Netlist of a stage, written from its database
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb
	@mkdir -p $(FLOW_DIR)/logs
	printf '%s\n' 'read_db $$::env(IN_DB)' 'write_verilog $$::env(OUT_NETLIST)' > $(FLOW_DIR)/write_netlist.tcl
	IN_DB=$< OUT_NETLIST=$@ $(PNR) $(FLOW_DIR)/write_netlist.tcl > $(FLOW_DIR)/logs/write_netlist.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/write_netlist.log; exit 1; }

# The netlist of the last stage, else the synthesized one; the scan outputs,
# which the chains rewire, leave both sides
EQUIVALENCE_NETLIST ?= $(if $(LAST_DATABASE),$(LAST_DATABASE:.odb=.v),$(SYNTH_NETLIST))
EQUIVALENCE_DIR      = build/equivalence

drop_scan_outputs = import re, sys; text = open(sys.argv[1]).read(); \
    text = re.sub(r"\s*,\s*scan_out(?=\s*[,)])", "", text, count=1); \
    text = re.sub(r"output\s*(\[15:0\])\s*scan_out\s*;", r"wire \1 scan_out;", text); \
    open(sys.argv[2], "w").write(text)

.PHONY: equivalence
equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix -I ,$(RTL_INCLUDE)) \
	    --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(PYTHON) -c '$(drop_scan_outputs)' $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/in/hints
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	    || { tail -n 30 check.log; exit 1; }
	tail -n 5 $(EQUIVALENCE_DIR)/check.log

# ---------------------------------------------------------------------------
# Reset, scan and clock gate checks
# ---------------------------------------------------------------------------

# The netlist checks read the handed-off netlist, which the layout view
# writes from the final database with the clock tree, hold cells and routed
# ECO. The placed netlist is shifted as well, so a stitching fault shows
# before routing
CHECKS_DIR     = build/checks
CHECK_NETLIST  = $(VIEWS_BASE).v
PLACED_NETLIST = $(CHECKS_DIR)/3_place.v
CELL_MODELS    = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS   = tests/models/fakeram_256x128.v

.PHONY: checks check-reset check-scan check-scan-placed check-gating check-vt
checks: check-reset check-scan check-gating check-vt

# Both resets at their minimum lengths from an all-unknown start
check-reset:
	$(PYTHON) scripts/check_reset_x.py --simulator '$(XCHECK_SIMULATE)' \
	    --bench tests/xcheck/dmrs_jce_xcheck_tb.sv --out $(CHECKS_DIR)/xcheck \
	    $(RTL_FILES) $(BENCH_MODELS)

# Private, so that the thread count stays off the layout stages, whose
# stamps hold it
$(PLACED_NETLIST): private THREADS = $(CHECK_THREADS)
$(PLACED_NETLIST): $(FLOW_DIR)/3_place.odb
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $$::env(IN_DB)' 'write_verilog $$::env(OUT_NETLIST)' > $(CHECKS_DIR)/write_netlist.tcl
	IN_DB=$< OUT_NETLIST=$@ $(PNR) $(CHECKS_DIR)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECKS_DIR)/write_netlist.log; exit 1; }

scan_shift = $(PYTHON) scripts/check_scan_shift.py --netlist $(1) --cell-models $(CELL_MODELS) \
    --models $(MACRO_MODELS) --bench tests/scan/dmrs_jce_scan_tb.sv \
    --simulator '$(SCAN_SIMULATE)' --out $(2)

check-scan: $(CHECK_NETLIST)
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS_DIR)/scan)

check-scan-placed: $(PLACED_NETLIST)
	$(call scan_shift,$(PLACED_NETLIST),$(CHECKS_DIR)/scan_placed)

check-gating: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_gated_flops.py --netlist $(CHECK_NETLIST) --target 90 \
	    --report $(CHECKS_DIR)/gating/gated_flops.txt

# SLVT share of the cells of the handed-off netlist, after the clock tree,
# the hold and setup repair and the routed ECO, against the product's leakage
# budget (dmrs_jce Block Specification, Section 12)
SLVT_LIMIT = 28

check-vt: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_vt_share.py --netlist $(CHECK_NETLIST) --settings flow/settings.tcl \
	    --limit $(SLVT_LIMIT) $(addprefix --macro ,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["macros"]))')) \
	    --report $(CHECKS_DIR)/vt/vt_share.txt

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: signoff-design signoff-bench signoff-coverage mutants signoff
signoff-design:
	signoff run $(CONFIG) --only lock,design $(signoff_jobs) --out build/signoff_design

signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench $(signoff_jobs) --out build/signoff_bench

# Coverage needs only the sources. The bench is judged in the same run, so
# CI needs no run of its own for it
signoff-coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage $(signoff_jobs) --out build/signoff_coverage

mutants:
	signoff run $(CONFIG) --only mutants $(signoff_jobs) --out build/signoff_mutants

# Files that the whole run reads, from the configuration's [files]
SIGNOFF_FILES := $(if $(wildcard $(CONFIG)),$(shell $(PYTHON) -c 'import tomllib; \
    print(" ".join(tomllib.load(open("$(CONFIG)", "rb"))["files"].values()))'))
FINAL_DATABASE = $(FLOW_DIR)/$(finish_out).odb
OWN_CHECKS     = checks clock-figures power-ratio views
SIGNOFF_MISSES = build/signoff_misses.txt

# A run with --record rewrites runs/signoff.csv and skips the comparison
# with it, so only RECORD=1 records
RECORD        ?=
signoff_record = $(if $(filter 1,$(RECORD)),--record)

# The project's own checks run whatever the verdict, and either failure
# fails. Revision 1.0 is signed off first, then release 3.0, then the ECO of
# revision 1.1, built on 1.0's final database, and then releases 1.2 and
# 2.0. Releases 1.2, 2.0 and 3.0 need only the patched sources, so their
# layouts can run beside that of 1.0 (make -j 2 signoff runs two layouts at
# a time, 15 threads). Release
# 1.2's recovery check reads the power of revision 1.1. The runs have lines
# of their own, so 'make -n' only prints them
signoff: $(SIGNOFF_FILES) $(FINAL_DATABASE) $(VIEW_FILES) $(CHECK_NETLIST) r12-flow g15-flow sq-flow
	@test -n '$(SIGNOFF_FILES)' || { echo 'no [files] read from $(CONFIG)'; exit 1; }
	@rm -f $(SIGNOFF_MISSES)
	signoff run $(CONFIG) $(signoff_record) $(signoff_jobs) --out build/signoff \
	    || echo 'signoff run failed' >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || echo 'own checks failed' >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory sq-signoff || echo 'sign-off of $(SQ_NAME) failed' >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory eco-signoff || echo 'sign-off of $(ECO_NAME) failed' >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory r12-signoff || echo 'sign-off of $(R12_NAME) failed' >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory g15-signoff || echo 'sign-off of $(G15_NAME) failed' >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then cat $(SIGNOFF_MISSES); exit 1; fi

# ---------------------------------------------------------------------------
# Cleaning
# ---------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf build/*
