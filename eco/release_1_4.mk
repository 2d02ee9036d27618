# RELEASE 1.4
# Releases 1.1 to 1.3 stay as their sources build them. The patches of 1.2,
# 1.3 and this release are applied in turn to a copy of the frozen sources
# under build/rel14/src and synthesized by the same script. The netlist is
# laid out afresh by the flow of release 1.1 in build/rel14/base, and the
# spare clusters and opposite revision ties go onto that routed database by
# eco/eco.tcl and eco/spares.tcl with an empty edit list, as in release 1.3.
REL14_DIR       = build/rel14
REL14_SOURCE    = $(REL14_DIR)/src
REL14_PATCHES   = eco/release_1_2.patch eco/release_1_3.patch eco/release_1_4.patch
REL14_SYNTH_DIR = $(REL14_DIR)/synth
REL14_NETLIST   = $(REL14_SYNTH_DIR)/$(TOP).v
REL14_BASE      = $(REL14_DIR)/base
REL14_START     = $(abspath $(REL14_BASE))/results
REL14_FLOW      = $(REL14_DIR)/flow
REL14_RESULTS   = $(abspath $(REL14_FLOW))/results
REL14_EDITS     = eco/empty_edits.tcl
REL14_CONFIG    = signoff/$(TOP)_rel14.toml
REL14_BENCH     = eco/tb/batik_pifo_faults_tb.sv
REL14_RUNS      = core_reset_refused core_reset_back_to_back core_reset_weight late_after_clear \
                  stream_one_flow stream_word_pair stream_rotation near_flows
REL14_SKEW      = eco/tb/batik_pifo_reset_skew_tb.sv
REL14_SKEW_RUNS = replay_clear replay_write

REL14_MODELS = $(RTL_MODELS) $(sort $(wildcard $(REL14_SOURCE)/tb/cells/*.sv))

REL14_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(*(f for f in json.load(open(sys.argv[1]))["files"]))' \
                    $(REL14_SOURCE)/design.json 2>/dev/null)

.PHONY: rel14-source rel14-synth rel14-base rel14-route rel14-final rel14-handoff rel14-views rel14-pictures \
	rel14-bench rel14-checks rel14-ci rel14-signoff rel14-route-stage

# PATCHED SOURCES
rel14-source: $(REL14_SOURCE)/design.json

$(REL14_DIR)/source.sha256: FORCE
	$(call stamp,$@,$(ECO_FROZEN_RTL) tb/batik_pifo_tb.sv design.json $(REL14_PATCHES),)

$(REL14_SOURCE)/design.json: $(REL14_DIR)/source.sha256
	rm -rf $(REL14_SOURCE)
	mkdir -p $(REL14_SOURCE)/tb
	cp -r rtl $(REL14_SOURCE)/rtl
	cp tb/batik_pifo_tb.sv $(REL14_SOURCE)/tb/
	cp design.json $(REL14_SOURCE)/design.json
	for patch in $(REL14_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(REL14_SOURCE) < $$patch || exit 1; \
	done
	sed -i -e 's|"rtl/|"$(REL14_SOURCE)/rtl/|' $@
	cd $(REL14_SOURCE) && for file in $$(find tb -type f); do \
		sed -i -e "s|\"$$file\"|\"$(REL14_SOURCE)/$$file\"|" design.json; \
	done

# SYNTHESIS
rel14-synth: $(REL14_NETLIST)

$(REL14_SYNTH_DIR)/inputs.sha256: $(REL14_SOURCE)/design.json $(APPROVED_DIR)/dont_use.txt FORCE
	$(call stamp,$@,$(REL14_RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(APPROVED_DIR)/dont_use.txt,$(SYNTH_SETTINGS))

$(REL14_NETLIST): $(REL14_SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(call run_synthesis,$(TOP),$(REL14_SYNTH_DIR),$(REL14_RTL_FILES),constraints/func.sdc,$(APPROVED_DIR)/dont_use.txt)
	@$(call synthesis_summary,$(REL14_SYNTH_DIR))

# LAYOUT
# The flow of release 1.1, its stages keyed as there, on the new netlist.
REL14_LAYOUT = FLOW_BUILD=$(REL14_BASE) PNR_NETLIST=$(REL14_NETLIST)

rel14-base: $(REL14_NETLIST)
	$(MAKE) --no-print-directory $(REL14_LAYOUT) final

# SPARE CELLS ON THE ROUTED DATABASE
rel14-route: $(REL14_RESULTS)/5_route.odb

REL14_SPARE_REACH = 40

$(REL14_DIR)/route.sha256: rel14-base FORCE
	$(call stamp,$@,$(REL14_EDITS) eco/eco.tcl eco/spares.tcl $(REL14_START)/6_final.odb $(REL14_START)/6_final.sdc $(MODE_INPUTS) $(BACK_SETTINGS),cores=$(PNR_CORES) hold_margin=$(ECO_HOLD_MARGIN) reach=$(REL14_SPARE_REACH))

$(REL14_RESULTS)/5_route.odb: $(REL14_DIR)/route.sha256
	rm -rf $(REL14_FLOW)
	mkdir -p $(REL14_RESULTS)
	cp $(REL14_START)/6_final.odb $(REL14_RESULTS)/eco_0_start.odb
	cp $(REL14_START)/6_final.sdc $(REL14_RESULTS)/eco_0_start.sdc
	$(MAKE) --no-print-directory FLOW_BUILD=$(REL14_FLOW) rel14-route-stage

rel14-route-stage:
	ECO_EDITS=$(abspath $(REL14_EDITS)) ECO_SPARES=$(abspath eco/spares.tcl) ECO_SPARE_REACH=$(REL14_SPARE_REACH) \
		FLOW_SCRIPTS=$(FLOW_SCRIPTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(BACK_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=eco > /dev/null \
		|| { tail -20 $(FLOW_WORK)/logs/eco.log; exit 1; }
	grep '^eco: \(chain lengths\|cells\|spares\)' $(FLOW_WORK)/logs/eco.log
	cp $(FLOW_REPORTS)/eco_route_drc.rpt $(FLOW_REPORTS)/5_route_drc.rpt
	cd $(FLOW_RESULTS) && $(BACK_MAKE) 5_route.odb.def > /dev/null && mv 5_route.odb.def 5_route.def

# FINAL STAGE, HAND-OFF AND VIEWS
# Release 1.4's hand-off is the one that views/ holds.
REL14_HANDOFF = $(abspath $(REL14_DIR)/handoff)

rel14-final: $(REL14_RESULTS)/6_final.figures

$(REL14_RESULTS)/6_final.figures: $(REL14_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(REL14_FLOW) eco-final-stage
	cp $(abspath $(REL14_FLOW))/reports/6_final.figures $@

rel14-handoff: $(REL14_RESULTS)/6_final.figures
	$(MAKE) --no-print-directory FLOW_BUILD=$(REL14_FLOW) HANDOFF=$(REL14_HANDOFF) handoff-package

rel14-views:
	$(MAKE) --no-print-directory HANDOFF=$(REL14_HANDOFF) views

# PICTURES
# The placed and the routed layout, the latter with the spare clusters and
# the revision ties marked.
rel14-pictures: $(REL14_RESULTS)/6_final.figures
	$(MAKE) --no-print-directory $(REL14_LAYOUT) layout-picture
	cd $(REL14_FLOW) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) REGFILE_VIEW=$(abspath $(REGFILE_VIEW)) \
		DEF_FILE=$(REL14_RESULTS)/final.def IMAGE_FILE=$(abspath $(REL14_FLOW))/layout_final.png \
		$(PICTURE_TOOL) -exit $(FLOW_SCRIPTS)/picture.tcl > picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py $(REL14_RESULTS)/final.def $(REL14_FLOW)/layout_final.png \
		$(REL14_FLOW)/layout_spares.png --pattern 'spare_*_tielo' --pattern 'spare_revision_*' --color white --radius 7

# BENCHES OF THE PATCHED RTL
# The fault benches of this release, each run first seen to fail on the RTL
# of release 1.3, then the revision bench and the overrun bench, the latter
# with the event's hold (+hold). The reset-skew bench models a reset that
# reaches the request register an edge late, so it reaches inside the design
# and is not one of the sign-off's benches.
REL14_BENCH_DIR = $(REL14_DIR)/bench
REL14_REVISION  = +revision=00000140

# $(call rel14_runs,LIST,TOP,RUNS,PREFIX,OUTCOME): OUTCOME pass or fail
define rel14_runs
for run in $(3); do \
	log=$(REL14_BENCH_DIR)/$(4)$$run.log; \
	$(call simulate,$(1),$(2),$$log,+test=$$run $(SCRUB_PERIOD)); status=$$?; \
	if [ $(5) = pass ]; then \
		[ $$status = 0 ] && tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	else \
		[ $$status = 1 ] && grep -q '^BENCH FAIL' $$log || { echo "$$run does not fail on release 1.3"; tail -20 $$log; exit 1; }; \
	fi; \
done
endef

rel14-bench: $(REL14_SOURCE)/design.json $(ECO13_SOURCE)/design.json
	mkdir -p $(REL14_BENCH_DIR)
	@$(call file_list,$(REL14_BENCH_DIR)/faults.f,$(REL14_RTL_FILES) $(REL14_MODELS) $(REL14_BENCH))
	@$(call file_list,$(REL14_BENCH_DIR)/skew.f,$(REL14_RTL_FILES) $(REL14_MODELS) $(REL14_SKEW))
	@$(call file_list,$(REL14_BENCH_DIR)/faults_1_3.f,$(ECO13_RTL_FILES) $(ECO13_MODELS) $(REL14_BENCH))
	@$(call file_list,$(REL14_BENCH_DIR)/skew_1_3.f,$(ECO13_RTL_FILES) $(ECO13_MODELS) $(REL14_SKEW))
	@$(call file_list,$(REL14_BENCH_DIR)/revision.f,$(REL14_RTL_FILES) $(REL14_MODELS) $(ECO13_BENCH))
	@$(call file_list,$(REL14_BENCH_DIR)/overrun.f,$(REL14_RTL_FILES) $(REL14_MODELS) $(ECO_BENCH))
	$(call rel14_runs,$(REL14_BENCH_DIR)/faults_1_3.f,batik_pifo_faults_tb,$(REL14_RUNS),release_1_3_,fail)
	$(call rel14_runs,$(REL14_BENCH_DIR)/skew_1_3.f,batik_pifo_reset_skew_tb,$(REL14_SKEW_RUNS),release_1_3_,fail)
	$(call rel14_runs,$(REL14_BENCH_DIR)/faults.f,batik_pifo_faults_tb,$(REL14_RUNS),,pass)
	$(call rel14_runs,$(REL14_BENCH_DIR)/skew.f,batik_pifo_reset_skew_tb,$(REL14_SKEW_RUNS),,pass)
	for run in $(ECO13_RUNS); do \
		$(call simulate,$(REL14_BENCH_DIR)/revision.f,batik_pifo_revision_tb,$(REL14_BENCH_DIR)/revision_$$run.log,+test=$$run $(REL14_REVISION) $(SCRUB_PERIOD)) \
			|| { tail -20 $(REL14_BENCH_DIR)/revision_$$run.log; exit 1; }; \
		tail -1 $(REL14_BENCH_DIR)/revision_$$run.log | grep -qx 'BENCH PASS' || { tail -20 $(REL14_BENCH_DIR)/revision_$$run.log; exit 1; }; \
	done
	for run in $(ECO_RUNS); do \
		$(call simulate,$(REL14_BENCH_DIR)/overrun.f,batik_pifo_overrun_tb,$(REL14_BENCH_DIR)/overrun_$$run.log,+test=$$run +hold $(SCRUB_PERIOD)) \
			|| { tail -20 $(REL14_BENCH_DIR)/overrun_$$run.log; exit 1; }; \
		tail -1 $(REL14_BENCH_DIR)/overrun_$$run.log | grep -qx 'BENCH PASS' || { tail -20 $(REL14_BENCH_DIR)/overrun_$$run.log; exit 1; }; \
	done

# OWN CHECKS ON THE LAYOUT
# As for release 1.3: the floorplan and scan check of the placed layout,
# the routed layout with its spares, router markers, equivalence of the
# layout's netlist to the patched RTL, the scan shift, the four-state reset
# check and the cell report.
REL14_VERIFY = VERIFY_DIR=$(REL14_DIR)/verify VERIFY_DEF=$(REL14_RESULTS)/final.def RTL_MODELS="$(REL14_MODELS)" \
	XCHECK_FAULT_RTL=$(REL14_SOURCE)/rtl/pifo_enqueue_port.sv \
	RTL_FILES="$(REL14_RTL_FILES)" NETLIST=$(REL14_NETLIST) SYNTH_DIR=$(REL14_SYNTH_DIR) \
	HANDOFF_REPORT=$(REL14_DIR)/verify/handoff HANDOFF_NETLIST="$(REL14_RESULTS)/6_final.v $(REL14_RESULTS)/final.def"

REL14_FLOORPLAN = PNR_NOTCH_PINS=$(PNR_NOTCH_PINS) $(PYTHON) scripts/check_floorplan.py --stage routed \
	--spares $(REL14_SPARE_REACH)

rel14-checks: $(REL14_RESULTS)/6_final.figures
	mkdir -p $(REL14_DIR)/verify
	$(MAKE) --no-print-directory $(REL14_LAYOUT) check-floorplan
	sed -E -f tests/cases/spare_floating_input.sed $(REL14_RESULTS)/final.def > $(REL14_DIR)/verify/spare_floating.def
	! $(REL14_FLOORPLAN) $(REL14_DIR)/verify/spare_floating.def > $(REL14_DIR)/verify/spare_floating.txt
	grep '^FAIL spare ties' $(REL14_DIR)/verify/spare_floating.txt
	rm $(REL14_DIR)/verify/spare_floating.def
	$(REL14_FLOORPLAN) $(REL14_RESULTS)/final.def
	$(PYTHON) scripts/router_markers.py $(REL14_FLOW)/reports/5_route_drc.rpt $(REL14_RESULTS)/final.def \
		--pending signoff/pending
	$(MAKE) --no-print-directory $(REL14_VERIFY) equiv scan-sim xcheck handoff-report
	sed -f tests/cases/spare_flop_untied.sed $(REL14_DIR)/verify/layout/$(TOP).v > $(REL14_DIR)/verify/spare_untied.v
	! $(PYTHON) scripts/scan_chains.py $(REL14_DIR)/verify/spare_untied.v --top $(TOP) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		--table /dev/null --include /dev/null > $(REL14_DIR)/verify/spare_untied.txt
	grep '^FAIL: scan flop spare_[a-z0-9]*_0_flop is on no chain' $(REL14_DIR)/verify/spare_untied.txt
	rm $(REL14_DIR)/verify/spare_untied.v

# CONTINUOUS INTEGRATION
# The early sign-off check on the placed layout of this release as well.
rel14-ci: rel14-bench rel14-checks
	signoff run $(REL14_CONFIG) --early $(REL14_START)/3_place.def --out build/signoff/$(TOP)_rel14_early

# SIGN-OFF
rel14-signoff: rel14-handoff
	signoff run $(REL14_CONFIG) --out build/signoff/$(TOP)_rel14
	$(MAKE) --no-print-directory rel14-checks
	$(MAKE) --no-print-directory loop-slack LOOP_SLACK_TABLE=build/signoff/$(TOP)_rel14/timing/func/SS/sta.tsv
