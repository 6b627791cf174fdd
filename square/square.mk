# ---------------------------------------------------------------------------
# square.mk  Release 3.0, the square derivative of release 2.0
# ---------------------------------------------------------------------------

# Included by the Makefile after g15.mk. The copy of release 3.0 takes the
# patched sources of revision 1.1 and the grade's change set and constraints
# as release 2.0 does, and then the change set of revision 1.2 (square/*.patch:
# RTL, model and tests), whose vectors the patched case generator writes into
# the copy. It is laid out with the scripts of release 1.0, the overlays of
# releases 1.2 and 2.0 and then the files under square/flow, whose settings
# are read last. The copy's build folder stays when the sources are copied
# again

SQ_NAME     = square
SQ_DIR      = build/$(SQ_NAME)
SQ_SRC      = $(SQ_DIR)/src
SQ_CONFIG   = signoff/$(TOP)-$(SQ_NAME).toml
SQ_LIMITS   = signoff/$(TOP)-$(SQ_NAME).limits.toml
SQ_OVERLAY  = $(sort $(wildcard square/flow/*.tcl))
SQ_PATCHES  = $(sort $(wildcard square/*.patch))
SQ_THREADS ?= 7

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(SQ_DIR)/source.sha256: $(ECO_SRC)/design.json FORCE
	$(call refresh_stamp,$(ECO_DIR)/source.sha256 $(G15_PATCHES) $(SQ_PATCHES) $(G15_SDC) $(R12_OVERLAY) \
	    $(G15_OVERLAY) $(SQ_OVERLAY) $(HANDOFF_DIR)/$(TOP).lef signoff/pending,cp patch -p1 gen_cases)

# The pin script of release 3.0 replaces the one of release 1.2, and keeps
# the order of release 1.0's pins along each edge from its abstract
$(SQ_SRC)/design.json: $(SQ_DIR)/source.sha256
	rm -rf $(SQ_SRC).new
	mkdir -p $(SQ_SRC).new/signoff $(SQ_SRC)/build
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(SQ_SRC).new/
	for patch in $(G15_PATCHES) $(SQ_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(SQ_SRC).new < $$patch || exit 1; \
	done
	find $(SQ_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@mkdir -p $(SQ_DIR)/logs
	cd $(SQ_SRC).new && $(PYTHON) tests/gen_cases.py > $(CURDIR)/$(SQ_DIR)/logs/gen_cases.log 2>&1 \
	    || { tail -n 20 $(CURDIR)/$(SQ_DIR)/logs/gen_cases.log; exit 1; }
	cp $(G15_SDC) $(SQ_SRC).new/constraints/
	cp signoff/pending $(SQ_SRC).new/signoff/
	cp $(R12_OVERLAY) $(SQ_SRC).new/flow/
	cp $(G15_OVERLAY) $(SQ_SRC).new/flow/
	cp $(SQ_OVERLAY) $(SQ_SRC).new/flow/
	cp $(HANDOFF_DIR)/$(TOP).lef $(SQ_SRC).new/flow/abstract.lef
	for settings in recovery.tcl speed.tcl square.tcl; do \
	    echo "source [file join [file dirname [file normalize [info script]]] $$settings]" \
	        >> $(SQ_SRC).new/flow/settings.tcl; \
	done
	mv $(SQ_SRC)/build $(SQ_SRC).new/build
	rm -rf $(SQ_SRC)
	mv $(SQ_SRC).new $(SQ_SRC)
	touch $@

SQ_DESIGN = $(SQ_DIR)/design.json
SQ_BENCH  = $(SQ_DIR)/bench

$(SQ_DESIGN): $(SQ_SRC)/design.json
	@mkdir -p $(SQ_BENCH)
	for file in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["bench"]["files"]))'); do \
	    sed 's#"tests/cases/#"$(SQ_SRC)/tests/cases/#g' $(SQ_SRC)/$$file > $(SQ_BENCH)/$$(basename $$file); \
	done
	$(PYTHON) -c "$$eco_design_script" $< $@ $(SQ_SRC) $(SQ_BENCH)

# ---------------------------------------------------------------------------
# Synthesis, layout, views and checks
# ---------------------------------------------------------------------------

SQ_MAKE     = $(MAKE) --no-print-directory -C $(SQ_SRC) THREADS=$(SQ_THREADS)
SQ_BUILD    = $(SQ_SRC)/build
SQ_SYNTH_NETLIST = $(SQ_BUILD)/synth/$(TOP).v
SQ_FINAL    = $(SQ_BUILD)/flow/6_final

.PHONY: sq-source sq-test sq-synth sq-floorplan sq-place sq-route sq-flow sq-views \
        sq-checks sq-equivalence
sq-source: $(SQ_DESIGN)

# Model self-test, unit tests, the bench and port timing of revision 1.2
sq-test: $(SQ_DESIGN)
	$(MAKE) --no-print-directory -C $(SQ_SRC) test

sq-synth: $(SQ_DESIGN)
	$(SQ_MAKE) synth

sq-floorplan: $(SQ_DESIGN)
	$(SQ_MAKE) floorplan

sq-place: $(SQ_DESIGN)
	$(SQ_MAKE) place

# Through detailed routing, for CI
sq-route: $(SQ_DESIGN)
	$(SQ_MAKE) detail_route

sq-flow: $(SQ_DESIGN)
	$(SQ_MAKE) flow

sq-views: sq-flow
	$(SQ_MAKE) views

sq-checks: sq-flow
	$(SQ_MAKE) checks

# The handed-off netlist against the RTL of revision 1.2
sq-equivalence: sq-flow
	$(SQ_MAKE) equivalence EQUIVALENCE_NETLIST=build/views/$(TOP).v EQUIVALENCE_LIBS='$(R12_EQUIVALENCE_LIBS)'

# For CI: the netlist of the final database, the last that the flow writes
.PHONY: sq-equivalence-final sq-early
sq-equivalence-final: sq-flow
	$(SQ_MAKE) equivalence EQUIVALENCE_NETLIST=build/flow/6_final.v EQUIVALENCE_LIBS='$(R12_EQUIVALENCE_LIBS)'

# Early sign-off of the placed design: unconstrained endpoints and
# constraints that match nothing
sq-early: sq-place
	signoff run $(SQ_CONFIG) --early $(SQ_BUILD)/flow/3_place.def $(signoff_jobs) --out build/signoff_$(SQ_NAME)_early

.PHONY: sq-picture
sq-picture: sq-flow
	$(SQ_MAKE) picture

.PHONY: sq-own-checks
sq-own-checks: sq-flow
	$(SQ_MAKE) -k $(OWN_CHECKS)
	$(MAKE) --no-print-directory sq-check-floorplan sq-budgets sq-spares

# The floorplan and scan targets of the placed design, with the square's
# limits, which the copy does not hold, and the pin order of release 1.0
.PHONY: sq-check-floorplan
sq-check-floorplan: sq-place
	cd $(SQ_SRC) && $(PYTHON) scripts/check_floorplan.py --def build/flow/3_place.def \
	    --limits $(CURDIR)/$(SQ_LIMITS) --pin-order $(CURDIR)/$(HANDOFF_DIR)/$(TOP).lef

# The grade's budgets that sign-off gives no figure for
SQ_BUDGETS_DIR = $(SQ_DIR)/budgets

.PHONY: sq-budgets
sq-budgets:
	@mkdir -p $(SQ_BUDGETS_DIR)
	$(PYTHON) scripts/check_budgets.py \
	    --netlist $(SQ_BUILD)/views/$(TOP).v --power $(SQ_BUILD)/power/power_windows.txt \
	    --ir-report $(SQ_BUILD)/flow/reports/finish_ir_drop.txt \
	    --grt-report $(SQ_BUILD)/flow/reports/global_route_congestion_final.rpt \
	    --power-limit 48.2 --delay-limit 5 --ir-limit 2 --overflow-limit 0 \
	    --report $(SQ_BUDGETS_DIR)/budgets.txt

# Spare cells of the final layout: the mix of 80 clusters, tied inputs, open
# outputs and the largest distance from a cell to a spare of each kind
SQ_SPARES_DIR = $(SQ_DIR)/spares
SQ_SPARE_KINDS = SDFHx1=80 NAND2x1=160 NOR2x1=160 INVx2=320 AOI22x1=80 OAI22x1=80 BUFx4f=80
SQ_SPARE_REACH = 27

.PHONY: sq-spares
sq-spares:
	@mkdir -p $(SQ_SPARES_DIR)
	cd $(SQ_SRC) && $(PYTHON) scripts/check_spares.py --def build/flow/6_final.def \
	    $(addprefix --require ,$(SQ_SPARE_KINDS)) --max-distance $(SQ_SPARE_REACH) \
	    --report $(CURDIR)/$(SQ_SPARES_DIR)/spares.txt

# Wire length of the memory paths against release 2.0
.PHONY: sq-wire-lengths
sq-wire-lengths:
	$(PYTHON) scripts/wire_lengths.py --def $(G15_BUILD)/flow/6_final.def --def $(SQ_BUILD)/flow/6_final.def \
	    --settings $(SQ_SRC)/flow/settings.tcl --report $(SQ_DIR)/wire_lengths.txt

# Committed views of release 3.0, its own abstract among them
SQ_HANDOFF = handoff/$(SQ_NAME)

.PHONY: sq-handoff sq-signoff
sq-handoff: sq-views
	@mkdir -p $(SQ_HANDOFF)
	cp $(SQ_BUILD)/views/$(TOP).lef $(SQ_BUILD)/views/$(TOP)_SS.lib $(SQ_BUILD)/views/$(TOP)_FF.lib $(SQ_HANDOFF)/

SQ_SIGNOFF_MISSES = build/signoff_$(SQ_NAME)_misses.txt

sq-signoff: $(SQ_DESIGN) sq-flow sq-views
	@rm -f $(SQ_SIGNOFF_MISSES)
	signoff run $(SQ_CONFIG) $(signoff_record) $(signoff_jobs) --out build/signoff_$(SQ_NAME) \
	    || echo 'signoff run of $(SQ_NAME) failed' >> $(SQ_SIGNOFF_MISSES)
	$(SQ_MAKE) -k $(OWN_CHECKS) || echo 'own checks of $(SQ_NAME) failed' >> $(SQ_SIGNOFF_MISSES)
	$(MAKE) --no-print-directory sq-check-floorplan || echo 'floorplan check of $(SQ_NAME) failed' >> $(SQ_SIGNOFF_MISSES)
	$(MAKE) --no-print-directory sq-budgets || echo 'budgets of $(SQ_NAME) missed' >> $(SQ_SIGNOFF_MISSES)
	$(MAKE) --no-print-directory sq-spares || echo 'spare cells of $(SQ_NAME) missed' >> $(SQ_SIGNOFF_MISSES)
	@if [ -s $(SQ_SIGNOFF_MISSES) ]; then cat $(SQ_SIGNOFF_MISSES); exit 1; fi
