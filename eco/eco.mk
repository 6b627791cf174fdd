# ---------------------------------------------------------------------------
# eco.mk  Revision 1.1 as a functional ECO on the final database
# ---------------------------------------------------------------------------

# Included by the Makefile after the layout stages, whose names it uses.
# The patched sources live in a copy under build/, with a build folder of
# their own, so the copy's own targets give its tests, synthesis, views and
# checks. The ECO's layout stages run from the project root and keep their
# databases beside the copy, which is made afresh when a source changes

ECO_NAME     = eco1
ECO_DIR      = build/$(ECO_NAME)
ECO_SRC      = $(ECO_DIR)/src
ECO_FLOW     = $(ECO_DIR)/flow
ECO_REPORTS  = $(ECO_FLOW)/reports
ECO_CONFIG   = signoff/$(TOP)-$(ECO_NAME).toml
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_CHANGED  = eco/changed_registers.txt
ECO_COPIED   = Makefile design.json rtl model tb tests scripts constraints tools flow
ECO_START_DB = $(FLOW_DIR)/$(finish_out).odb
ECO_START_DEF = $(FLOW_DIR)/$(finish_out).def

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2> /dev/null | sort)

$(ECO_DIR)/source.sha256: FORCE
	$(call refresh_stamp,$(ECO_PATCHES) $(ECO_COPIED_FILES),patch -p1)

# The copy is made afresh, and a patch that does not apply stops the build.
# The patches carry the case generator but not its vectors, which the
# patched generator writes into the copy (about 95 s)
$(ECO_SRC)/design.json: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_DIR)/logs
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) tests/gen_cases.py > $(CURDIR)/$(ECO_DIR)/logs/gen_cases.log 2>&1 \
	    || { tail -n 20 $(CURDIR)/$(ECO_DIR)/logs/gen_cases.log; exit 1; }
	touch $@

# The design file of the ECO names the copy's sources from the project root,
# where sign-off runs, and its bench reads the copy's cases from there. The
# specification and the constraints are the project's own, which serve both
# revisions, so that the design's constraints are those of the modes
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_BENCH  = $(ECO_DIR)/bench

define eco_design_script
import json, sys
source, target, prefix, bench = sys.argv[1:5]
design = json.load(open(source))
root = lambda paths: [prefix + "/" + path for path in paths]
design["files"] = root(design["files"])
design["inc"] = root(design["inc"] or [])
design["bench"]["files"] = [bench + "/" + path.split("/")[-1] for path in design["bench"]["files"]]
design["bench"]["inc"] = root(design["bench"]["inc"] or [])
design["bench"]["data"] = root(design["bench"]["data"] or [])
design["model"] = prefix + "/" + design["model"]
design["flow"]["config"] = prefix + "/" + design["flow"]["config"]
json.dump(design, open(target, "w"), indent=2)
endef
export eco_design_script

$(ECO_DESIGN): $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BENCH)
	for file in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["bench"]["files"]))'); do \
	    sed 's#"tests/cases/#"$(ECO_SRC)/tests/cases/#g' $(ECO_SRC)/$$file > $(ECO_BENCH)/$$(basename $$file); \
	done
	$(PYTHON) -c "$$eco_design_script" $< $@ $(ECO_SRC) $(ECO_BENCH)

.PHONY: eco-source eco-test eco-synth
eco-source: $(ECO_DESIGN)

eco-test: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) test

# The frozen synthesis settings of revision 1.0 come with the copy
ECO_SYNTH_NETLIST = $(ECO_SRC)/build/synth/$(TOP).v

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth

$(ECO_SYNTH_NETLIST): eco-synth

# ---------------------------------------------------------------------------
# Netlist of the change
# ---------------------------------------------------------------------------

# Scan connections of the start database
$(ECO_DIR)/scan_table.tsv: $(ECO_START_DB) eco/scan_table.tcl
	@mkdir -p $(ECO_DIR)/logs
	IN_DB=$< OUT_TABLE=$@ THREADS=$(THREADS) $(PNR) eco/scan_table.tcl > $(ECO_DIR)/logs/scan_table.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/scan_table.log; exit 1; }

ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The cones of new and changed registers, copied into the netlist that the
# start database was built from, then that database's scan structure
$(ECO_DIR)/target.v: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_CHANGED) $(ECO_DIR)/scan_table.tsv \
                     scripts/eco_graft.py scripts/eco_target_netlist.py
	$(PYTHON) scripts/eco_graft.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_DIR)/graft.v \
	    --changed $(ECO_CHANGED) $(addprefix --lef ,$(ECO_LEFS)) --summary $(ECO_DIR)/graft.txt
	$(PYTHON) scripts/eco_target_netlist.py $(ECO_DIR)/graft.v $(ECO_DIR)/scan_table.tsv $@ \
	    --new-flops $(ECO_DIR)/new_flops.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

ECO_PROCS = tools/eco.tcl

$(ECO_FLOW)/7_1_eco.sha256: $(ECO_DIR)/target.v $(ECO_START_DB) FORCE
	$(call refresh_stamp,eco/netlist.tcl $(FLOW_SHARED) $(ECO_PROCS) $(ECO_DIR)/target.v $(ECO_START_DB) $(SDC_FILES),$(PNR))

$(ECO_FLOW)/7_1_eco.odb: $(ECO_FLOW)/7_1_eco.sha256
	@mkdir -p $(ECO_REPORTS) $(ECO_FLOW)/logs
	SDC=$(FUNC_SDC) IN_DB=$(ECO_START_DB) ECO_NETLIST=$(ECO_DIR)/target.v ECO_PROCS=$(ECO_PROCS) \
	OUT_DB=$@ OUT_DEF=$(@:.odb=.def) REPORTS=$(ECO_REPORTS) THREADS=$(THREADS) \
	    $(PNR) eco/netlist.tcl > $(ECO_FLOW)/logs/eco_netlist.log 2>&1 \
	    || { tail -n 30 $(ECO_FLOW)/logs/eco_netlist.log; exit 1; }

$(ECO_FLOW)/7_2_eco.sha256: $(ECO_FLOW)/7_1_eco.odb FORCE
	$(call refresh_stamp,eco/route.tcl $(FLOW_SHARED) $(ECO_FLOW)/7_1_eco.odb $(ECO_START_DEF) $(SDC_FILES),$(PNR))

$(ECO_FLOW)/7_2_eco.odb: $(ECO_FLOW)/7_2_eco.sha256
	@mkdir -p $(ECO_REPORTS) $(ECO_FLOW)/logs
	SDC=$(FUNC_SDC) IN_DB=$(ECO_FLOW)/7_1_eco.odb START_DEF=$(ECO_START_DEF) \
	OUT_DB=$@ OUT_DEF=$(@:.odb=.def) REPORTS=$(ECO_REPORTS) THREADS=$(THREADS) \
	    $(PNR) eco/route.tcl > $(ECO_FLOW)/logs/eco_route.log 2>&1 \
	    || { tail -n 30 $(ECO_FLOW)/logs/eco_route.log; exit 1; }

# The last stage of revision 1.0 fills the rows and writes the GDS
$(ECO_FLOW)/8_final.sha256: $(ECO_FLOW)/7_2_eco.odb FORCE
	$(call refresh_stamp,flow/finish.tcl $(FLOW_SHARED) $(ECO_FLOW)/7_2_eco.odb $(SDC_FILES) signoff/pending,$(PNR))

$(ECO_FLOW)/8_final.odb $(ECO_FLOW)/8_final.def $(ECO_FLOW)/8_final.gds &: $(ECO_FLOW)/8_final.sha256
	@mkdir -p $(ECO_REPORTS) $(ECO_FLOW)/logs
	SDC=$(FUNC_SDC) IN_DB=$(ECO_FLOW)/7_2_eco.odb \
	OUT_DB=$(ECO_FLOW)/8_final.odb OUT_DEF=$(ECO_FLOW)/8_final.def REPORTS=$(ECO_REPORTS) THREADS=$(THREADS) \
	    $(PNR) flow/finish.tcl > $(ECO_FLOW)/logs/eco_finish.log 2>&1 \
	    || { tail -n 30 $(ECO_FLOW)/logs/eco_finish.log; exit 1; }
	@for file in $(ECO_FLOW)/8_final.odb $(ECO_FLOW)/8_final.def $(ECO_FLOW)/8_final.gds; do \
	    test -s $$file || { echo "eco finish wrote no $$file"; exit 1; }; \
	    touch $$file; \
	done

.PHONY: eco-netlist eco-route eco-flow eco-picture
eco-netlist: $(ECO_FLOW)/7_1_eco.odb
eco-route: $(ECO_FLOW)/7_2_eco.odb
eco-flow: $(ECO_FLOW)/8_final.odb

# The new cells marked over the cells and macros of the final layout
eco-picture: $(ECO_FLOW)/8_final.def
	@mkdir -p $(ECO_FLOW)/logs
	DEF=$< PICTURE=$(ECO_FLOW)/layout.png \
	    $(PICTURE) eco/picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1 \
	    || { tail -n 30 $(ECO_FLOW)/logs/picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Views, checks and sign-off of revision 1.1
# ---------------------------------------------------------------------------

# The copy's own targets read the final database of the ECO, two folders up
# from the copy; with no layout stages of its own, it has nothing to rebuild
# ahead of them
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) FLOW_STAGES= \
    VIEWS_DB=../flow/8_final.odb VIEWS_GDS=../flow/8_final.gds

.PHONY: eco-views eco-checks eco-equivalence eco-own-checks eco-signoff
eco-views: $(ECO_FLOW)/8_final.odb
	$(ECO_MAKE) views

eco-checks: $(ECO_FLOW)/8_final.odb
	$(ECO_MAKE) checks

# The netlist of the final database against the patched RTL
eco-equivalence: $(ECO_FLOW)/8_final.odb
	$(ECO_MAKE) equivalence EQUIVALENCE_NETLIST=build/views/$(TOP).v

eco-own-checks: $(ECO_FLOW)/8_final.odb
	$(ECO_MAKE) -k $(OWN_CHECKS)

# Committed timing views of revision 1.1, which sign-off holds equal to the
# built ones. The abstract must equal that of revision 1.0, which stays the
# only committed LEF
ECO_HANDOFF = handoff/$(ECO_NAME)

.PHONY: eco-handoff
eco-handoff: eco-views
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_SRC)/build/views/$(TOP)_SS.lib $(ECO_SRC)/build/views/$(TOP)_FF.lib $(ECO_HANDOFF)/
	cmp $(ECO_SRC)/build/views/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef

ECO_SIGNOFF_MISSES = build/signoff_$(ECO_NAME)_misses.txt

eco-signoff: $(ECO_DESIGN) $(ECO_SYNTH_NETLIST) $(ECO_FLOW)/8_final.odb $(ECO_FLOW)/8_final.def \
             $(ECO_FLOW)/8_final.gds eco-views
	@rm -f $(ECO_SIGNOFF_MISSES)
	signoff run $(ECO_CONFIG) $(signoff_record) $(signoff_jobs) --out build/signoff_$(ECO_NAME) \
	    || echo 'signoff run of $(ECO_NAME) failed' >> $(ECO_SIGNOFF_MISSES)
	$(ECO_MAKE) -k $(OWN_CHECKS) || echo 'own checks of $(ECO_NAME) failed' >> $(ECO_SIGNOFF_MISSES)
	@if [ -s $(ECO_SIGNOFF_MISSES) ]; then cat $(ECO_SIGNOFF_MISSES); exit 1; fi
