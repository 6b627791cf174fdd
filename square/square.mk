# ---------------------------------------------------------------------------
# square.mk  Release 3.0, the square derivative of release 2.0
# ---------------------------------------------------------------------------

# Included by the Makefile after g15.mk. The layout copy of release 3.0 takes
# the patched sources of revision 1.1 and the grade's change set and
# constraints as release 2.0 does, and then the change set of revision 1.2
# (square/*.patch: RTL, model and tests), whose vectors the patched case
# generator writes into the copy. It is laid out with the scripts of release
# 1.0, the overlays of releases 1.2 and 2.0 and then the files under
# square/flow, whose settings are read last. Revision 1.3, the RTL of the
# release, is made from that layout in metal alone (last section). The
# copies' build folders stay when the sources are copied again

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

.PHONY: sq-source sq-synth sq-floorplan sq-place sq-route sq-flow
sq-source: $(SQ_DESIGN)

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

# ---------------------------------------------------------------------------
# Revision 1.3 in metal
# ---------------------------------------------------------------------------

# Revision 1.3 mends the core reset sequencing (square/eco/*.patch: RTL and
# the port timing test). Its copy is the layout copy's sources with that
# change set, and has no layout stages of its own. The change is made in
# metal on revision 1.2's final database with the spare cells, and the
# copy's synthesis serves only the equivalence checks, which prove the
# changed netlist against revision 1.3
SQ_ECO_DIR     = $(SQ_DIR)/eco
SQ_ECO_SRC     = $(SQ_ECO_DIR)/src
SQ_ECO_FLOW    = $(SQ_ECO_DIR)/flow
SQ_ECO_BUILD   = $(SQ_ECO_SRC)/build
SQ_ECO_PATCHES = $(sort $(wildcard square/eco/*.patch))
SQ_ECO_SCRIPT  = square/eco/metal.tcl
SQ_ECO_CHANGE  = square/eco/change.txt

$(SQ_ECO_DIR)/source.sha256: $(SQ_SRC)/design.json FORCE
	$(call refresh_stamp,$(SQ_DIR)/source.sha256 $(SQ_ECO_PATCHES),tar patch -p1)

$(SQ_ECO_SRC)/design.json: $(SQ_ECO_DIR)/source.sha256
	rm -rf $(SQ_ECO_SRC).new
	mkdir -p $(SQ_ECO_SRC).new $(SQ_ECO_SRC)/build
	tar -C $(SQ_SRC) --exclude=./build -cf - . | tar -C $(SQ_ECO_SRC).new -xf -
	for patch in $(SQ_ECO_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(SQ_ECO_SRC).new < $$patch || exit 1; \
	done
	mv $(SQ_ECO_SRC)/build $(SQ_ECO_SRC).new/build
	rm -rf $(SQ_ECO_SRC)
	mv $(SQ_ECO_SRC).new $(SQ_ECO_SRC)
	touch $@

SQ_ECO_DESIGN = $(SQ_ECO_DIR)/design.json
SQ_ECO_BENCH  = $(SQ_ECO_DIR)/bench

$(SQ_ECO_DESIGN): $(SQ_ECO_SRC)/design.json
	@mkdir -p $(SQ_ECO_BENCH)
	for file in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["bench"]["files"]))'); do \
	    sed 's#"tests/cases/#"$(SQ_ECO_SRC)/tests/cases/#g' $(SQ_ECO_SRC)/$$file > $(SQ_ECO_BENCH)/$$(basename $$file); \
	done
	$(PYTHON) -c "$$eco_design_script" $< $@ $(SQ_ECO_SRC) $(SQ_ECO_BENCH)

# The change on the final database of revision 1.2, run in the layout copy
# with its settings. It stops without a database if a cell was added,
# removed or moved, or the router left an open, a short or a marker
SQ_METAL = $(SQ_ECO_FLOW)/7_metal

$(SQ_METAL).sha256: sq-flow FORCE
	$(call refresh_stamp,$(SQ_ECO_SCRIPT) $(SQ_ECO_CHANGE) $(SQ_FINAL).odb $(SQ_DIR)/source.sha256,$(PNR))

$(SQ_METAL).odb $(SQ_METAL).def $(SQ_METAL).gds $(SQ_METAL).v &: private THREADS = $(SQ_THREADS)
$(SQ_METAL).odb $(SQ_METAL).def $(SQ_METAL).gds $(SQ_METAL).v &: $(SQ_METAL).sha256
	@mkdir -p $(SQ_ECO_FLOW)/reports $(SQ_ECO_FLOW)/logs
	cd $(SQ_SRC) && SDC=constraints/$(TOP)_func.sdc IN_DB=build/flow/6_final.odb CHANGE=$(CURDIR)/$(SQ_ECO_CHANGE) \
	    OUT_DB=$(CURDIR)/$(SQ_METAL).odb OUT_DEF=$(CURDIR)/$(SQ_METAL).def \
	    REPORTS=$(CURDIR)/$(SQ_ECO_FLOW)/reports THREADS=$(THREADS) \
	    $(PNR) $(CURDIR)/$(SQ_ECO_SCRIPT) > $(CURDIR)/$(SQ_ECO_FLOW)/logs/metal.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(SQ_ECO_FLOW)/logs/metal.log; exit 1; }
	@for file in $(SQ_METAL).odb $(SQ_METAL).def $(SQ_METAL).gds $(SQ_METAL).v; do \
	    test -s $$file || { echo "the metal change wrote no $$file"; exit 1; }; \
	    touch $$file; \
	done

# Revision 1.2's synthesized netlist with the change's logic, which the
# changed layout implements, and which sign-off proves the layout against
SQ_ECO_SYNTH = $(SQ_ECO_DIR)/synth/$(TOP).v

.PHONY: sq-synth-patched
sq-synth-patched: sq-synth
	@mkdir -p $(dir $(SQ_ECO_SYNTH))
	$(PYTHON) scripts/patch_netlist.py $(SQ_SYNTH_NETLIST) $(SQ_ECO_CHANGE) $(SQ_ECO_SYNTH) --suffix _ASAP7_75t_L

# The copy's own targets read the changed database, one folder up from the
# copy, and have no layout stages to rebuild ahead of it
SQ_ECO_MAKE = $(MAKE) --no-print-directory -C $(SQ_ECO_SRC) THREADS=$(SQ_THREADS) FLOW_STAGES= \
    VIEWS_DB=../flow/7_metal.odb VIEWS_GDS=../flow/7_metal.gds

.PHONY: sq-test sq-metal sq-synth-eco sq-views sq-checks sq-equivalence sq-equivalence-final
sq-metal: $(SQ_METAL).odb

# Model self-test, unit tests, the bench and port timing of revision 1.3
sq-test: $(SQ_ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(SQ_ECO_SRC) test

# Revision 1.3 synthesized, for the equivalence checks alone
sq-synth-eco: $(SQ_ECO_DESIGN)
	$(SQ_ECO_MAKE) synth

sq-views: sq-metal
	$(SQ_ECO_MAKE) views

sq-checks: sq-metal
	$(SQ_ECO_MAKE) checks

# The changed netlist comes from another synthesis than revision 1.3's, so
# it is proved in two steps: revision 1.3 synthesized against its RTL, and
# the changed netlist against that synthesized one. A direct run against
# the RTL, with the hints of revision 1.3's synthesis, found no answer in
# 1,800 s (sq-equiv-r13-1)
SQ_NETLISTS_DIR = $(SQ_ECO_DIR)/equivalence

.PHONY: sq-equivalence-synth sq-equivalence-metal sq-equivalence-views sq-equivalence-patched
sq-equivalence-synth: sq-synth-eco
	$(SQ_ECO_MAKE) equivalence EQUIVALENCE_NETLIST=build/synth/$(TOP).v EQUIVALENCE_LIBS='$(R12_EQUIVALENCE_LIBS)'

# $(1) is the changed netlist
define sq_netlists
	rm -rf $(SQ_NETLISTS_DIR)
	mkdir -p $(SQ_NETLISTS_DIR)/in
	$(PYTHON) -c '$(drop_scan_outputs)' $(SQ_ECO_BUILD)/synth/$(TOP).v $(SQ_NETLISTS_DIR)/in/golden.v
	$(PYTHON) -c '$(drop_scan_outputs)' $(1) $(SQ_NETLISTS_DIR)/in/netlist.v
	printf '%s\n' "$$NETLIST_EQUIVALENCE_JOB" > $(SQ_NETLISTS_DIR)/job.yaml
	cd $$(realpath $(SQ_NETLISTS_DIR)) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	    || { tail -n 30 check.log; exit 1; }
	tail -n 5 $(SQ_NETLISTS_DIR)/check.log
endef

sq-equivalence-metal sq-equivalence-views sq-equivalence-patched: EQUIVALENCE_LIBS := $(R12_EQUIVALENCE_LIBS)
sq-equivalence-metal: sq-synth-eco sq-metal
	$(call sq_netlists,$(SQ_METAL).v)

sq-equivalence-views: sq-synth-eco sq-views
	$(call sq_netlists,$(SQ_ECO_BUILD)/views/$(TOP).v)

sq-equivalence-patched: sq-synth-eco sq-synth-patched
	$(call sq_netlists,$(SQ_ECO_SYNTH))

# The patched and the handed-off netlists against the RTL of revision 1.3
sq-equivalence: sq-equivalence-synth
	$(MAKE) --no-print-directory sq-equivalence-patched
	$(MAKE) --no-print-directory sq-equivalence-views

# For CI: the netlist that the metal change writes
sq-equivalence-final: sq-equivalence-synth
	$(MAKE) --no-print-directory sq-equivalence-metal

# Early sign-off of the placed design: unconstrained endpoints and
# constraints that match nothing
sq-early: $(SQ_ECO_DESIGN) sq-place
	signoff run $(SQ_CONFIG) --early $(SQ_BUILD)/flow/3_place.def $(signoff_jobs) --out build/signoff_$(SQ_NAME)_early

.PHONY: sq-picture
sq-picture: sq-flow
	$(SQ_MAKE) picture

.PHONY: sq-own-checks
sq-own-checks: sq-metal
	$(SQ_ECO_MAKE) -k $(OWN_CHECKS)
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
	    --netlist $(SQ_ECO_BUILD)/views/$(TOP).v --power $(SQ_ECO_BUILD)/power/power_windows.txt \
	    --ir-report $(SQ_ECO_FLOW)/reports/metal_ir_drop.txt \
	    --grt-report $(SQ_ECO_FLOW)/reports/metal_route_congestion_final.rpt \
	    --power-limit 48.2 --delay-limit 5 --ir-limit 2 --overflow-limit 0 \
	    --report $(SQ_BUDGETS_DIR)/budgets.txt

# Spare cells as revision 1.2 was laid out: the mix of 80 clusters, tied
# inputs, open outputs and the largest distance from a cell to a spare of
# each kind. The metal change takes four of them, which its report names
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
	cp $(SQ_ECO_BUILD)/views/$(TOP).lef $(SQ_ECO_BUILD)/views/$(TOP)_SS.lib $(SQ_ECO_BUILD)/views/$(TOP)_FF.lib \
	    $(SQ_HANDOFF)/

SQ_SIGNOFF_MISSES = build/signoff_$(SQ_NAME)_misses.txt

sq-signoff: $(SQ_ECO_DESIGN) sq-synth-patched sq-metal sq-views
	@rm -f $(SQ_SIGNOFF_MISSES)
	signoff run $(SQ_CONFIG) $(signoff_record) $(signoff_jobs) --out build/signoff_$(SQ_NAME) \
	    || echo 'signoff run of $(SQ_NAME) failed' >> $(SQ_SIGNOFF_MISSES)
	$(SQ_ECO_MAKE) -k $(OWN_CHECKS) || echo 'own checks of $(SQ_NAME) failed' >> $(SQ_SIGNOFF_MISSES)
	$(MAKE) --no-print-directory sq-check-floorplan || echo 'floorplan check of $(SQ_NAME) failed' >> $(SQ_SIGNOFF_MISSES)
	$(MAKE) --no-print-directory sq-budgets || echo 'budgets of $(SQ_NAME) missed' >> $(SQ_SIGNOFF_MISSES)
	$(MAKE) --no-print-directory sq-spares || echo 'spare cells of $(SQ_NAME) missed' >> $(SQ_SIGNOFF_MISSES)
	@if [ -s $(SQ_SIGNOFF_MISSES) ]; then cat $(SQ_SIGNOFF_MISSES); exit 1; fi
