# ---------------------------------------------------------------------------
# g15.mk  Release 2.0, the 1.5 GHz speed grade of revision 1.1
# ---------------------------------------------------------------------------

# Included by the Makefile after r12.mk, whose overlay it builds on. The copy
# of release 2.0 takes the patched sources of revision 1.1, applies the
# grade's own change set (g15/*.patch, the clock of the design file and the
# timing figures of the port and reset benches), takes the grade's
# constraints, and lays it out with the scripts of release 1.0, the overlay
# of release 1.2 and then the files under g15/flow. The copy's build folder
# stays when the sources are copied again

G15_NAME     = g15
G15_DIR      = build/$(G15_NAME)
G15_SRC      = $(G15_DIR)/src
G15_CONFIG   = signoff/$(TOP)-$(G15_NAME).toml
G15_PATCHES  = $(sort $(wildcard g15/*.patch))
G15_OVERLAY  = $(sort $(wildcard g15/flow/*.tcl))
G15_SDC      = $(sort $(wildcard g15/constraints/*.sdc))
G15_THREADS ?= 7

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(G15_DIR)/source.sha256: $(ECO_SRC)/design.json FORCE
	$(call refresh_stamp,$(ECO_DIR)/source.sha256 $(G15_PATCHES) $(G15_SDC) $(R12_OVERLAY) $(G15_OVERLAY) \
	    $(HANDOFF_DIR)/$(TOP).lef signoff/pending,cp patch -p1)

# The settings of release 2.0 are read after those of releases 1.0 and 1.2,
# so that only what differs stands in g15/flow/speed.tcl
$(G15_SRC)/design.json: $(G15_DIR)/source.sha256
	rm -rf $(G15_SRC).new
	mkdir -p $(G15_SRC).new/signoff $(G15_SRC)/build
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(G15_SRC).new/
	for patch in $(G15_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(G15_SRC).new < $$patch || exit 1; \
	done
	cp $(G15_SDC) $(G15_SRC).new/constraints/
	cp signoff/pending $(G15_SRC).new/signoff/
	cp $(R12_OVERLAY) $(G15_SRC).new/flow/
	cp $(G15_OVERLAY) $(G15_SRC).new/flow/
	cp $(HANDOFF_DIR)/$(TOP).lef $(G15_SRC).new/flow/abstract.lef
	for settings in recovery.tcl speed.tcl; do \
	    echo "source [file join [file dirname [file normalize [info script]]] $$settings]" \
	        >> $(G15_SRC).new/flow/settings.tcl; \
	done
	mv $(G15_SRC)/build $(G15_SRC).new/build
	rm -rf $(G15_SRC)
	mv $(G15_SRC).new $(G15_SRC)
	touch $@

G15_DESIGN = $(G15_DIR)/design.json
G15_BENCH  = $(G15_DIR)/bench

$(G15_DESIGN): $(G15_SRC)/design.json
	@mkdir -p $(G15_BENCH)
	for file in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["bench"]["files"]))'); do \
	    sed 's#"tests/cases/#"$(G15_SRC)/tests/cases/#g' $(G15_SRC)/$$file > $(G15_BENCH)/$$(basename $$file); \
	done
	$(PYTHON) -c "$$eco_design_script" $< $@ $(G15_SRC) $(G15_BENCH)

# ---------------------------------------------------------------------------
# Tests, synthesis, layout, views and checks
# ---------------------------------------------------------------------------

G15_MAKE     = $(MAKE) --no-print-directory -C $(G15_SRC) THREADS=$(G15_THREADS)
G15_BUILD    = $(G15_SRC)/build
G15_SYNTH_NETLIST = $(G15_BUILD)/synth/$(TOP).v
G15_FINAL    = $(G15_BUILD)/flow/6_final

.PHONY: g15-source g15-test g15-synth g15-place g15-route g15-flow g15-views g15-checks \
        g15-equivalence g15-own-checks
g15-source: $(G15_DESIGN)

g15-test: $(G15_DESIGN)
	$(MAKE) --no-print-directory -C $(G15_SRC) test

g15-synth: $(G15_DESIGN)
	$(G15_MAKE) synth

g15-place: $(G15_DESIGN)
	$(G15_MAKE) place

g15-flow: $(G15_DESIGN)
	$(G15_MAKE) flow

# Through detailed routing, for CI
g15-route: $(G15_DESIGN)
	$(G15_MAKE) detail_route

$(G15_SYNTH_NETLIST): g15-synth

$(G15_FINAL).odb $(G15_FINAL).def $(G15_FINAL).gds: g15-flow

g15-views: g15-flow
	$(G15_MAKE) views

g15-checks: g15-flow
	$(G15_MAKE) checks

g15-equivalence: g15-flow
	$(G15_MAKE) equivalence EQUIVALENCE_NETLIST=build/views/$(TOP).v EQUIVALENCE_LIBS='$(R12_EQUIVALENCE_LIBS)'

g15-own-checks: g15-flow
	$(G15_MAKE) -k $(OWN_CHECKS)
	$(MAKE) --no-print-directory g15-check-floorplan g15-budgets

# The floorplan and scan targets of the placed design, with the grade's
# limits, which the copy does not hold
.PHONY: g15-check-floorplan
g15-check-floorplan: g15-place
	cd $(G15_SRC) && $(PYTHON) scripts/check_floorplan.py --def build/flow/3_place.def \
	    --limits $(CURDIR)/signoff/$(TOP)-$(G15_NAME).limits.toml

# The grade's budgets that sign-off gives no figure for, on the final
# netlist, its power run and the layout's own reports
G15_BUDGETS_DIR = $(G15_DIR)/budgets

.PHONY: g15-budgets
g15-budgets:
	@mkdir -p $(G15_BUDGETS_DIR)
	$(PYTHON) scripts/check_budgets.py \
	    --netlist $(G15_BUILD)/views/$(TOP).v --power $(G15_BUILD)/power/power_windows.txt \
	    --ir-report $(G15_BUILD)/flow/reports/finish_ir_drop.txt \
	    --grt-report $(G15_BUILD)/flow/reports/global_route_congestion_final.rpt \
	    --power-limit 48.2 --delay-limit 5 --ir-limit 2 --overflow-limit 0 \
	    --report $(G15_BUDGETS_DIR)/budgets.txt

# Committed timing views of release 2.0; its abstract must equal that of
# release 1.0
G15_HANDOFF = handoff/$(G15_NAME)

.PHONY: g15-handoff g15-picture g15-signoff
g15-handoff: g15-views
	@mkdir -p $(G15_HANDOFF)
	cp $(G15_BUILD)/views/$(TOP)_SS.lib $(G15_BUILD)/views/$(TOP)_FF.lib $(G15_HANDOFF)/
	cmp $(G15_BUILD)/views/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef

g15-picture: g15-flow
	$(G15_MAKE) picture

G15_SIGNOFF_MISSES = build/signoff_$(G15_NAME)_misses.txt

g15-signoff: $(G15_DESIGN) g15-flow g15-views
	@rm -f $(G15_SIGNOFF_MISSES)
	signoff run $(G15_CONFIG) $(signoff_record) $(signoff_jobs) --out build/signoff_$(G15_NAME) \
	    || echo 'signoff run of $(G15_NAME) failed' >> $(G15_SIGNOFF_MISSES)
	$(G15_MAKE) -k $(OWN_CHECKS) || echo 'own checks of $(G15_NAME) failed' >> $(G15_SIGNOFF_MISSES)
	$(MAKE) --no-print-directory g15-check-floorplan || echo 'floorplan check of $(G15_NAME) failed' >> $(G15_SIGNOFF_MISSES)
	$(MAKE) --no-print-directory g15-budgets || echo 'budgets of $(G15_NAME) missed' >> $(G15_SIGNOFF_MISSES)
	@if [ -s $(G15_SIGNOFF_MISSES) ]; then cat $(G15_SIGNOFF_MISSES); exit 1; fi
