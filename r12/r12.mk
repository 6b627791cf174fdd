# ---------------------------------------------------------------------------
# r12.mk  Release 1.2, revision 1.1 laid out again for power
# ---------------------------------------------------------------------------

# Included by the Makefile after eco.mk, whose patched copy it starts from.
# The copy of release 1.2 takes the patched sources of revision 1.1 and the
# layout scripts of release 1.0, and the files under r12/flow replace or
# join those scripts. The copy's own targets then run the whole flow from
# synthesis, with their databases in the copy's build folder, which stays
# when the sources are copied again

R12_NAME     = r12
R12_DIR      = build/$(R12_NAME)
R12_SRC      = $(R12_DIR)/src
R12_CONFIG   = signoff/$(TOP)-$(R12_NAME).toml
R12_OVERLAY  = $(sort $(wildcard r12/flow/*.tcl))
R12_THREADS ?= 7

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(R12_DIR)/source.sha256: $(ECO_SRC)/design.json FORCE
	$(call refresh_stamp,$(ECO_DIR)/source.sha256 $(R12_OVERLAY) $(HANDOFF_DIR)/$(TOP).lef signoff/pending,cp)

# The settings of release 1.2 are read after those of release 1.0, so that
# only what differs stands in r12/flow/recovery.tcl
$(R12_SRC)/design.json: $(R12_DIR)/source.sha256
	rm -rf $(R12_SRC).new
	mkdir -p $(R12_SRC).new/signoff $(R12_SRC)/build
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(R12_SRC).new/
	cp signoff/pending $(R12_SRC).new/signoff/
	cp $(R12_OVERLAY) $(R12_SRC).new/flow/
	cp $(HANDOFF_DIR)/$(TOP).lef $(R12_SRC).new/flow/abstract.lef
	echo 'source [file join [file dirname [file normalize [info script]]] recovery.tcl]' \
	    >> $(R12_SRC).new/flow/settings.tcl
	mv $(R12_SRC)/build $(R12_SRC).new/build
	rm -rf $(R12_SRC)
	mv $(R12_SRC).new $(R12_SRC)
	touch $@

R12_DESIGN = $(R12_DIR)/design.json
R12_BENCH  = $(R12_DIR)/bench

$(R12_DESIGN): $(R12_SRC)/design.json
	@mkdir -p $(R12_BENCH)
	for file in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["bench"]["files"]))'); do \
	    sed 's#"tests/cases/#"$(R12_SRC)/tests/cases/#g' $(R12_SRC)/$$file > $(R12_BENCH)/$$(basename $$file); \
	done
	$(PYTHON) -c "$$eco_design_script" $< $@ $(R12_SRC) $(R12_BENCH)

# ---------------------------------------------------------------------------
# Synthesis, layout, views and checks
# ---------------------------------------------------------------------------

R12_MAKE     = $(MAKE) --no-print-directory -C $(R12_SRC) THREADS=$(R12_THREADS)
R12_BUILD    = $(R12_SRC)/build
R12_SYNTH_NETLIST = $(R12_BUILD)/synth/$(TOP).v
R12_FINAL    = $(R12_BUILD)/flow/6_final

.PHONY: r12-source r12-synth r12-route r12-flow r12-views r12-checks r12-equivalence r12-own-checks
r12-source: $(R12_DESIGN)

r12-synth: $(R12_DESIGN)
	$(R12_MAKE) synth

r12-flow: $(R12_DESIGN)
	$(R12_MAKE) flow

# Through detailed routing, for CI
r12-route: $(R12_DESIGN)
	$(R12_MAKE) detail_route

$(R12_SYNTH_NETLIST): r12-synth

$(R12_FINAL).odb $(R12_FINAL).def $(R12_FINAL).gds: r12-flow

r12-views: r12-flow
	$(R12_MAKE) views

r12-checks: r12-flow
	$(R12_MAKE) checks

# Layout may move any cell, flops too, into RVT, so those files are read too
R12_EQUIVALENCE_LIBS = $(EQUIVALENCE_LIBS) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach kind,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120, \
        $(LIB_DIR)/asap7sc7p5t_$(kind).lib.gz)

r12-equivalence: r12-flow
	$(R12_MAKE) equivalence EQUIVALENCE_NETLIST=build/views/$(TOP).v EQUIVALENCE_LIBS='$(R12_EQUIVALENCE_LIBS)'

r12-own-checks: r12-flow
	$(R12_MAKE) -k $(OWN_CHECKS)
	$(MAKE) --no-print-directory r12-recovery

# The recovery targets against revision 1.1, whose power comes from its own
# checks. Revision 1.1 has no global route of its own, so its overflow is
# that of release 1.0
R12_RECOVERY_DIR = $(R12_DIR)/recovery

.PHONY: r12-recovery
r12-recovery:
	@mkdir -p $(R12_RECOVERY_DIR)
	$(PYTHON) scripts/check_recovery.py \
	    --before-netlist $(ECO_SRC)/build/views/$(TOP).v --after-netlist $(R12_BUILD)/views/$(TOP).v \
	    --before-power $(ECO_SRC)/build/power/power_windows.txt --after-power $(R12_BUILD)/power/power_windows.txt \
	    --before-ir-report $(ECO_REPORTS)/finish_ir_drop.txt --ir-report $(R12_BUILD)/flow/reports/finish_ir_drop.txt \
	    --before-grt-report $(REPORTS)/global_route_congestion_final.rpt --grt-report $(R12_BUILD)/flow/reports/global_route_congestion_final.rpt \
	    --report $(R12_RECOVERY_DIR)/recovery.txt

# Committed timing views of release 1.2; its abstract must equal that of
# release 1.0
R12_HANDOFF = handoff/$(R12_NAME)

.PHONY: r12-handoff r12-picture r12-signoff
r12-handoff: r12-views
	@mkdir -p $(R12_HANDOFF)
	cp $(R12_BUILD)/views/$(TOP)_SS.lib $(R12_BUILD)/views/$(TOP)_FF.lib $(R12_HANDOFF)/
	cmp $(R12_BUILD)/views/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef

r12-picture: r12-flow
	$(R12_MAKE) picture

R12_SIGNOFF_MISSES = build/signoff_$(R12_NAME)_misses.txt

r12-signoff: $(R12_DESIGN) r12-flow r12-views
	@rm -f $(R12_SIGNOFF_MISSES)
	signoff run $(R12_CONFIG) $(signoff_record) $(signoff_jobs) --out build/signoff_$(R12_NAME) \
	    || echo 'signoff run of $(R12_NAME) failed' >> $(R12_SIGNOFF_MISSES)
	$(R12_MAKE) -k $(OWN_CHECKS) || echo 'own checks of $(R12_NAME) failed' >> $(R12_SIGNOFF_MISSES)
	$(MAKE) --no-print-directory r12-recovery || echo 'recovery targets of $(R12_NAME) missed' >> $(R12_SIGNOFF_MISSES)
	@if [ -s $(R12_SIGNOFF_MISSES) ]; then cat $(R12_SIGNOFF_MISSES); exit 1; fi
