# RELEASE 1.6
# Releases 1.1 to 1.5 stay as their sources build them. The patches of 1.2
# to 1.5 and this release's are applied in turn to a copy of the frozen
# sources under build/rel16/src and synthesized by the same script. The
# netlist is laid out afresh by the flow of release 1.1 in build/rel16/base,
# and the spare clusters and opposite revision ties go onto that routed
# database by eco/eco.tcl and eco/spares.tcl with an empty edit list, as in
# releases 1.3 to 1.5.
REL16_DIR       = build/rel16
REL16_SOURCE    = $(REL16_DIR)/src
REL16_PATCHES   = eco/release_1_2.patch eco/release_1_3.patch eco/release_1_4.patch eco/release_1_5.patch \
                  eco/release_1_6.patch
REL16_SYNTH_DIR = $(REL16_DIR)/synth
REL16_NETLIST   = $(REL16_SYNTH_DIR)/$(TOP).v
REL16_BASE      = $(REL16_DIR)/base
REL16_START     = $(abspath $(REL16_BASE))/results
REL16_FLOW      = $(REL16_DIR)/flow
REL16_RESULTS   = $(abspath $(REL16_FLOW))/results
REL16_EDITS     = eco/empty_edits.tcl
REL16_CONFIG    = signoff/$(TOP)_rel16.toml
REL16_BENCH     = eco/tb/batik_pifo_faults_tb.sv
REL16_RUNS      = partner_hold scrub_bursts
REL16_KEPT_RUNS = $(REL15_RUNS) $(REL14_RUNS)
REL16_UNIT      = eco/tb/pifo_scrub_monitor_tb.sv
REL16_UNIT_FAULTS = tests/cases/monitor_flag_not_moved.sed tests/cases/monitor_last_word_always_held.sed
REL16_UNIT_ARGS = +define+MONITOR_MARKS_ONLY
REL16_RANK_FAULTS = \
	rank_own_finishing_ignored:scrub_bursts rank_own_finishing_at_m1:scrub_bursts \
	rank_partner_in_flight_ignored:scrub_bursts rank_partner_in_flight_no_table:scrub_bursts \
	rank_partner_in_flight_no_m2:scrub_bursts rank_partner_carried_ignored:scrub_bursts \
	rank_carried_no_m2:scrub_bursts rank_scrub_before_carried:scrub_bursts \
	rank_owed_not_tested:partner_hold rank_owed_dropped_always:scrub_bursts \
	rank_whole_row_closed:scrub_bursts rank_scrub_not_closed:scrub_bursts \
	rank_other_half_wrong:scrub_bursts rank_own_half_wrong:scrub_bursts \
	rank_partner_test_on_own:scrub_bursts rank_debt_match_no_place:scrub_bursts
REL16_SKEW      = eco/tb/batik_pifo_reset_skew_tb.sv
REL16_SKEW_RUNS = replay_clear replay_write

REL16_MODELS = $(RTL_MODELS) $(sort $(wildcard $(REL16_SOURCE)/tb/cells/*.sv))

REL16_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(*(f for f in json.load(open(sys.argv[1]))["files"]))' \
                    $(REL16_SOURCE)/design.json 2>/dev/null)

.PHONY: rel16-source rel16-synth rel16-base rel16-route rel16-final rel16-handoff rel16-views rel16-pictures \
	rel16-bench rel16-checks rel16-ci rel16-signoff rel16-route-stage

# PATCHED SOURCES
rel16-source: $(REL16_SOURCE)/design.json

$(REL16_DIR)/source.sha256: FORCE
	$(call stamp,$@,$(ECO_FROZEN_RTL) tb/batik_pifo_tb.sv design.json $(REL16_PATCHES),)

$(REL16_SOURCE)/design.json: $(REL16_DIR)/source.sha256
	rm -rf $(REL16_SOURCE)
	mkdir -p $(REL16_SOURCE)/tb
	cp -r rtl $(REL16_SOURCE)/rtl
	cp tb/batik_pifo_tb.sv $(REL16_SOURCE)/tb/
	cp design.json $(REL16_SOURCE)/design.json
	for patch in $(REL16_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(REL16_SOURCE) < $$patch || exit 1; \
	done
	sed -i -e 's|"rtl/|"$(REL16_SOURCE)/rtl/|' $@
	cd $(REL16_SOURCE) && for file in $$(find tb -type f); do \
		sed -i -e "s|\"$$file\"|\"$(REL16_SOURCE)/$$file\"|" design.json; \
	done

# SYNTHESIS
rel16-synth: $(REL16_NETLIST)

$(REL16_SYNTH_DIR)/inputs.sha256: $(REL16_SOURCE)/design.json $(APPROVED_DIR)/dont_use.txt FORCE
	$(call stamp,$@,$(REL16_RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(APPROVED_DIR)/dont_use.txt,$(SYNTH_SETTINGS))

$(REL16_NETLIST): $(REL16_SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(call run_synthesis,$(TOP),$(REL16_SYNTH_DIR),$(REL16_RTL_FILES),constraints/func.sdc,$(APPROVED_DIR)/dont_use.txt)
	@$(call synthesis_summary,$(REL16_SYNTH_DIR))

# LAYOUT
# The flow of release 1.1, its stages keyed as there, on the new netlist.
REL16_LAYOUT = FLOW_BUILD=$(REL16_BASE) PNR_NETLIST=$(REL16_NETLIST)

rel16-base: $(REL16_NETLIST)
	$(MAKE) --no-print-directory $(REL16_LAYOUT) final

# SPARE CELLS ON THE ROUTED DATABASE
rel16-route: $(REL16_RESULTS)/5_route.odb

REL16_SPARE_REACH = 40

$(REL16_DIR)/route.sha256: rel16-base FORCE
	$(call stamp,$@,$(REL16_EDITS) eco/eco.tcl eco/spares.tcl $(REL16_START)/6_final.odb $(REL16_START)/6_final.sdc $(MODE_INPUTS) $(BACK_SETTINGS),cores=$(PNR_CORES) hold_margin=$(ECO_HOLD_MARGIN) reach=$(REL16_SPARE_REACH))

$(REL16_RESULTS)/5_route.odb: $(REL16_DIR)/route.sha256
	rm -rf $(REL16_FLOW)
	mkdir -p $(REL16_RESULTS)
	cp $(REL16_START)/6_final.odb $(REL16_RESULTS)/eco_0_start.odb
	cp $(REL16_START)/6_final.sdc $(REL16_RESULTS)/eco_0_start.sdc
	$(MAKE) --no-print-directory FLOW_BUILD=$(REL16_FLOW) rel16-route-stage

rel16-route-stage:
	ECO_EDITS=$(abspath $(REL16_EDITS)) ECO_SPARES=$(abspath eco/spares.tcl) ECO_SPARE_REACH=$(REL16_SPARE_REACH) \
		FLOW_SCRIPTS=$(FLOW_SCRIPTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(BACK_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=eco > /dev/null \
		|| { tail -20 $(FLOW_WORK)/logs/eco.log; exit 1; }
	grep '^eco: \(chain lengths\|cells\|spares\)' $(FLOW_WORK)/logs/eco.log
	cp $(FLOW_REPORTS)/eco_route_drc.rpt $(FLOW_REPORTS)/5_route_drc.rpt
	cd $(FLOW_RESULTS) && $(BACK_MAKE) 5_route.odb.def > /dev/null && mv 5_route.odb.def 5_route.def

# FINAL STAGE, HAND-OFF AND VIEWS
# Release 1.6's hand-off is the one that views/ holds.
REL16_HANDOFF = $(abspath $(REL16_DIR)/handoff)

rel16-final: $(REL16_RESULTS)/6_final.figures

$(REL16_RESULTS)/6_final.figures: $(REL16_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(REL16_FLOW) eco-final-stage
	cp $(abspath $(REL16_FLOW))/reports/6_final.figures $@

rel16-handoff: $(REL16_RESULTS)/6_final.figures
	$(MAKE) --no-print-directory FLOW_BUILD=$(REL16_FLOW) HANDOFF=$(REL16_HANDOFF) handoff-package

rel16-views:
	$(MAKE) --no-print-directory HANDOFF=$(REL16_HANDOFF) views

# PICTURES
# The placed and the routed layout, the latter with the spare clusters and
# the revision ties marked.
rel16-pictures: $(REL16_RESULTS)/6_final.figures
	$(MAKE) --no-print-directory $(REL16_LAYOUT) layout-picture
	cd $(REL16_FLOW) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) REGFILE_VIEW=$(abspath $(REGFILE_VIEW)) \
		DEF_FILE=$(REL16_RESULTS)/final.def IMAGE_FILE=$(abspath $(REL16_FLOW))/layout_final.png \
		$(PICTURE_TOOL) -exit $(FLOW_SCRIPTS)/picture.tcl > picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py $(REL16_RESULTS)/final.def $(REL16_FLOW)/layout_final.png \
		$(REL16_FLOW)/layout_spares.png --pattern 'spare_*_tielo' --pattern 'spare_revision_*' --color white --radius 7

# BENCHES OF THE PATCHED RTL
# This release's fault runs, each first seen to fail on the RTL of release
# 1.5, then every fault and reset-skew run of release 1.5, the revision
# bench, and the overrun bench with the event's hold and the records' flags
# (+hold +sticky). Then each fault planted in the rank unit's closed writes
# and carried Flasts must fail its run. Last the monitor's unit bench
# without the carried Flast's hold, first seen to fail on two planted faults.
REL16_BENCH_DIR = $(REL16_DIR)/bench
REL16_REVISION  = +revision=00000160
REL16_FAULT_ARGS = +partner_wait=0

# $(call rel16_runs,LIST,TOP,RUNS,PREFIX,OUTCOME,ARGS): OUTCOME pass or fail
define rel16_runs
for run in $(3); do \
	log=$(REL16_BENCH_DIR)/$(4)$$run.log; \
	$(call simulate,$(1),$(2),$$log,+test=$$run $(6) $(SCRUB_PERIOD)); status=$$?; \
	if [ $(5) = pass ]; then \
		[ $$status = 0 ] && tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	else \
		[ $$status = 1 ] && grep -q '^BENCH FAIL' $$log || { echo "$$run does not fail on release 1.5"; tail -20 $$log; exit 1; }; \
	fi; \
done
endef

rel16-bench: $(REL16_SOURCE)/design.json $(REL15_SOURCE)/design.json
	mkdir -p $(REL16_BENCH_DIR)
	@$(call file_list,$(REL16_BENCH_DIR)/faults.f,$(REL16_RTL_FILES) $(REL16_MODELS) $(REL16_BENCH))
	@$(call file_list,$(REL16_BENCH_DIR)/skew.f,$(REL16_RTL_FILES) $(REL16_MODELS) $(REL16_SKEW))
	@$(call file_list,$(REL16_BENCH_DIR)/faults_1_5.f,$(REL15_RTL_FILES) $(REL15_MODELS) $(REL16_BENCH))
	@$(call file_list,$(REL16_BENCH_DIR)/revision.f,$(REL16_RTL_FILES) $(REL16_MODELS) $(ECO13_BENCH))
	@$(call file_list,$(REL16_BENCH_DIR)/overrun.f,$(REL16_RTL_FILES) $(REL16_MODELS) $(ECO_BENCH))
	$(call rel16_runs,$(REL16_BENCH_DIR)/faults_1_5.f,batik_pifo_faults_tb,$(REL16_RUNS),release_1_5_,fail,)
	$(call rel16_runs,$(REL16_BENCH_DIR)/faults.f,batik_pifo_faults_tb,$(REL16_RUNS) $(REL16_KEPT_RUNS),,pass,$(REL16_FAULT_ARGS))
	$(call rel16_runs,$(REL16_BENCH_DIR)/skew.f,batik_pifo_reset_skew_tb,$(REL16_SKEW_RUNS),,pass,)
	$(call rel16_runs,$(REL16_BENCH_DIR)/revision.f,batik_pifo_revision_tb,$(ECO13_RUNS),revision_,pass,$(REL16_REVISION))
	$(call rel16_runs,$(REL16_BENCH_DIR)/overrun.f,batik_pifo_overrun_tb,$(ECO_RUNS),overrun_,pass,+hold +sticky)
	for fault in $(REL16_RANK_FAULTS); do \
		rule=$${fault%%:*}; run=$${fault##*:}; copy=$(REL16_BENCH_DIR)/$$rule; \
		mkdir -p $$copy; \
		sed -f tests/cases/$$rule.sed $(REL16_SOURCE)/rtl/pifo_rank_unit.sv > $$copy/pifo_rank_unit.sv; \
		! cmp -s $$copy/pifo_rank_unit.sv $(REL16_SOURCE)/rtl/pifo_rank_unit.sv || exit 1; \
		sed -e "s|^$(REL16_SOURCE)/rtl/pifo_rank_unit.sv$$|$$copy/pifo_rank_unit.sv|" $(REL16_BENCH_DIR)/faults.f > $$copy/faults.f; \
		! cmp -s $$copy/faults.f $(REL16_BENCH_DIR)/faults.f || exit 1; \
		$(call simulate,$$copy/faults.f,batik_pifo_faults_tb,$$copy/$$run.log,+test=$$run $(REL16_FAULT_ARGS) $(SCRUB_PERIOD)); \
		[ $$? = 1 ] && grep -q '^BENCH FAIL' $$copy/$$run.log || { echo "$$run passes with $$rule"; exit 1; }; \
	done
	for fault in $(REL16_UNIT_FAULTS); do \
		copy=$(REL16_BENCH_DIR)/$$(basename $$fault .sed); \
		mkdir -p $$copy; \
		sed -f $$fault $(REL16_SOURCE)/rtl/pifo_scrub_monitor.sv > $$copy/pifo_scrub_monitor.sv; \
		! cmp -s $$copy/pifo_scrub_monitor.sv $(REL16_SOURCE)/rtl/pifo_scrub_monitor.sv || exit 1; \
		printf '%s\n' $(REL16_SOURCE)/rtl/pifo_pkg.sv $$copy/pifo_scrub_monitor.sv $(REL16_UNIT) > $$copy/monitor.f; \
		$(call simulate,$$copy/monitor.f,pifo_scrub_monitor_tb,$$copy/monitor.log,$(REL16_UNIT_ARGS)); \
		[ $$? = 1 ] && grep -q '^BENCH FAIL' $$copy/monitor.log || { echo "the monitor's unit bench passes with $$fault"; exit 1; }; \
	done
	@$(call file_list,$(REL16_BENCH_DIR)/monitor.f,$(REL16_SOURCE)/rtl/pifo_pkg.sv $(REL16_SOURCE)/rtl/pifo_scrub_monitor.sv $(REL16_UNIT))
	$(call simulate,$(REL16_BENCH_DIR)/monitor.f,pifo_scrub_monitor_tb,$(REL16_BENCH_DIR)/monitor.log,$(REL16_UNIT_ARGS)) \
		|| { tail -20 $(REL16_BENCH_DIR)/monitor.log; exit 1; }
	tail -1 $(REL16_BENCH_DIR)/monitor.log | grep -qx 'BENCH PASS' || { tail -20 $(REL16_BENCH_DIR)/monitor.log; exit 1; }

# OWN CHECKS ON THE LAYOUT
# As for releases 1.3 to 1.5: the floorplan and scan check of the placed layout,
# the routed layout with its spares, router markers, equivalence of the
# layout's netlist to the patched RTL, the scan shift, the four-state reset
# check and the cell report.
REL16_VERIFY = VERIFY_DIR=$(REL16_DIR)/verify VERIFY_DEF=$(REL16_RESULTS)/final.def RTL_MODELS="$(REL16_MODELS)" \
	XCHECK_FAULT_RTL=$(REL16_SOURCE)/rtl/pifo_enqueue_port.sv \
	RTL_FILES="$(REL16_RTL_FILES)" NETLIST=$(REL16_NETLIST) SYNTH_DIR=$(REL16_SYNTH_DIR) \
	HANDOFF_REPORT=$(REL16_DIR)/verify/handoff HANDOFF_NETLIST="$(REL16_RESULTS)/6_final.v $(REL16_RESULTS)/final.def"

REL16_FLOORPLAN = PNR_NOTCH_PINS=$(PNR_NOTCH_PINS) $(PYTHON) scripts/check_floorplan.py --stage routed \
	--spares $(REL16_SPARE_REACH)

rel16-checks: $(REL16_RESULTS)/6_final.figures
	mkdir -p $(REL16_DIR)/verify
	$(MAKE) --no-print-directory $(REL16_LAYOUT) check-floorplan
	sed -E -f tests/cases/spare_floating_input.sed $(REL16_RESULTS)/final.def > $(REL16_DIR)/verify/spare_floating.def
	! $(REL16_FLOORPLAN) $(REL16_DIR)/verify/spare_floating.def > $(REL16_DIR)/verify/spare_floating.txt
	grep '^FAIL spare ties' $(REL16_DIR)/verify/spare_floating.txt
	rm $(REL16_DIR)/verify/spare_floating.def
	$(REL16_FLOORPLAN) $(REL16_RESULTS)/final.def
	$(PYTHON) scripts/router_markers.py $(REL16_FLOW)/reports/5_route_drc.rpt $(REL16_RESULTS)/final.def \
		--pending signoff/pending
	$(MAKE) --no-print-directory $(REL16_VERIFY) equiv scan-sim xcheck handoff-report
	sed -f tests/cases/spare_flop_untied.sed $(REL16_DIR)/verify/layout/$(TOP).v > $(REL16_DIR)/verify/spare_untied.v
	! $(PYTHON) scripts/scan_chains.py $(REL16_DIR)/verify/spare_untied.v --top $(TOP) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		--table /dev/null --include /dev/null > $(REL16_DIR)/verify/spare_untied.txt
	grep '^FAIL: scan flop spare_[a-z0-9]*_0_flop is on no chain' $(REL16_DIR)/verify/spare_untied.txt
	rm $(REL16_DIR)/verify/spare_untied.v

# CONTINUOUS INTEGRATION
# The early sign-off check on the placed layout of this release as well.
rel16-ci: rel16-bench rel16-checks
	signoff run $(REL16_CONFIG) --early $(REL16_START)/3_place.def --out build/signoff/$(TOP)_rel16_early

# SIGN-OFF
rel16-signoff: rel16-handoff
	signoff run $(REL16_CONFIG) --out build/signoff/$(TOP)_rel16
	$(MAKE) --no-print-directory rel16-checks
	$(MAKE) --no-print-directory loop-slack LOOP_SLACK_TABLE=build/signoff/$(TOP)_rel16/timing/func/SS/sta.tsv
