# ---------------------------------------------------------------------------
# views.mk  Hand-off views, clock figures and idle power ratio
# ---------------------------------------------------------------------------

# Included by the Makefile after the layout stages, whose names it uses

VIEWS_DIR     = build/views
POWER_DIR     = build/power
VIEWS_THREADS = 4
VIEWS_DB     ?= $(FLOW_DIR)/6_final.odb
VIEWS_GDS    ?= $(FLOW_DIR)/6_final.gds
VIEWS_BASE    = $(VIEWS_DIR)/$(TOP)
VIEW_CORNERS  = SS FF
VIEW_MODES    = func shift
VIEWS_INPUTS  = $(VIEWS_DB) flow/views.tcl flow/settings.tcl $(LAYOUT_PROCS) $(SDC_FILES)

VIEW_FILES = $(VIEWS_BASE).gds $(VIEWS_BASE).lef $(VIEWS_BASE).v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BASE)_$(corner).lib $(VIEWS_BASE)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS_BASE)_$(mode).sdc)

.PHONY: views clock-figures power-ratio
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# The layout stages keep their own thread count; a plain target variable
# would reach them as prerequisites and change their stamps
$(VIEW_FILES) clock-figures power-ratio: private THREADS = $(VIEWS_THREADS)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Each view runs in a session of its own; the log names the session
run_view = @mkdir -p $(VIEWS_DIR)/logs; \
    VIEW=$(1) $(2) IN_DB=$(VIEWS_DB) OUT_BASE=$(VIEWS_BASE) SDC=$(FUNC_SDC) THREADS=$(THREADS) \
        $(PNR) flow/views.tcl > $(VIEWS_DIR)/logs/$(3).log 2>&1 \
        || { tail -n 30 $(VIEWS_DIR)/logs/$(3).log; exit 1; }

$(VIEWS_BASE).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BASE).lef $(VIEWS_BASE).v &: $(VIEWS_INPUTS)
	$(call run_view,layout,,layout)

$(VIEWS_BASE)_%.lib $(VIEWS_BASE)_%.spef &: $(VIEWS_INPUTS)
	$(call run_view,corner,PROCESS=$*,corner_$*)

$(VIEWS_BASE)_%.sdc: $(VIEWS_INPUTS)
	$(call run_view,mode,MODE=$*,mode_$*)

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# The abstract and the timing models are committed in handoff/, and sign-off
# holds them equal to the views just built. After a new final layout, copy
# them there and commit them with it
HANDOFF_DIR   = handoff
HANDOFF_FILES = $(VIEWS_BASE).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BASE)_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

# ---------------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------------

# Insertion and skew of clk, and the slew of every tree pin against its
# limit, at both corners in both modes. CLOCK_SLEW_LIMIT (ps) tightens the
# limit on the clock network, to see the check fail
CLOCK_DIR        = $(VIEWS_DIR)/clock
CLOCK_SLEW_LIMIT ?=

clock-figures: $(VIEWS_DB) scripts/clock_figures.tcl
	@mkdir -p $(CLOCK_DIR); \
	failed=0; \
	for process in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        name=clock_$${process}_$$mode; \
	        PROCESS=$$process MODE=$$mode IN_DB=$(VIEWS_DB) SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	        REPORT=$(CLOCK_DIR)/$$name.txt CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	            $(PNR) scripts/clock_figures.tcl > $(CLOCK_DIR)/$$name.log 2>&1 \
	            || { tail -n 3 $(CLOCK_DIR)/$$name.log; failed=$$((failed + 1)); }; \
	        grep -h '^CLOCK' $(CLOCK_DIR)/$$name.log || echo "FAIL $$name gave no figures"; \
	    done; \
	done; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Idle power ratio
# ---------------------------------------------------------------------------

# The gated share of the final netlist's flops, then the workload's full-load
# and idle windows, from its RTL run, dumped from the final netlist and priced
# on the final database. The limit is the specification's idle share of
# full-load standard-cell power (%)
POWER_IDLE_LIMIT ?= 15

power-ratio: $(VIEWS_BASE).v $(VIEWS_DB) scripts/power_ratio.py scripts/power_windows.tcl
	$(PYTHON) scripts/check_gated_flops.py --netlist $(VIEWS_BASE).v --target 90 \
	    --report $(POWER_DIR)/gated_flops.txt
	$(PYTHON) scripts/power_ratio.py --design $(DESIGN) --netlist $(VIEWS_BASE).v \
	    --database $(VIEWS_DB) --sdc $(FUNC_SDC) --limit $(POWER_IDLE_LIMIT) --period-ns $(PERIOD_NS) \
	    --cell-models $(CELL_MODELS) --models $(MACRO_MODELS) --rtl-models $(BENCH_MODELS) \
	    --rtl-simulator '$(SIMULATE) --seed $(SIM_SEED)' --simulator '$(POWER_SIMULATE)' \
	    --layout '$(PNR)' --out $(POWER_DIR)
