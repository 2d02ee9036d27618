# RELEASE 1.5
# Releases 1.1 to 1.4 stay as their sources build them. The patches of 1.2
# to 1.4 and this release's are applied in turn to a copy of the frozen
# sources under build/rel15/src and synthesized by the same script. The
# netlist is laid out afresh by the flow of release 1.1 in build/rel15/base,
# and the spare clusters and opposite revision ties go onto that routed
# database by eco/eco.tcl and eco/spares.tcl with an empty edit list, as in
# releases 1.3 and 1.4.
REL15_DIR       = build/rel15
REL15_SOURCE    = $(REL15_DIR)/src
REL15_PATCHES   = eco/release_1_2.patch eco/release_1_3.patch eco/release_1_4.patch eco/release_1_5.patch
REL15_SYNTH_DIR = $(REL15_DIR)/synth
REL15_NETLIST   = $(REL15_SYNTH_DIR)/$(TOP).v
REL15_BASE      = $(REL15_DIR)/base
REL15_START     = $(abspath $(REL15_BASE))/results
REL15_FLOW      = $(REL15_DIR)/flow
REL15_RESULTS   = $(abspath $(REL15_FLOW))/results
REL15_EDITS     = eco/empty_edits.tcl
REL15_CONFIG    = signoff/$(TOP)_rel15.toml
REL15_BENCH     = eco/tb/batik_pifo_faults_tb.sv
REL15_RUNS      = burst_wrap partner_streams
REL15_KEPT_RUNS = $(REL14_RUNS)
REL15_UNIT      = eco/tb/pifo_scrub_monitor_tb.sv
REL15_UNIT_FAULTS = tests/cases/monitor_flag_not_moved.sed tests/cases/monitor_last_word_marks_only.sed
REL15_SKEW      = eco/tb/batik_pifo_reset_skew_tb.sv
REL15_SKEW_RUNS = replay_clear replay_write

REL15_MODELS = $(RTL_MODELS) $(sort $(wildcard $(REL15_SOURCE)/tb/cells/*.sv))

REL15_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(*(f for f in json.load(open(sys.argv[1]))["files"]))' \
                    $(REL15_SOURCE)/design.json 2>/dev/null)

.PHONY: rel15-source rel15-synth rel15-base rel15-route rel15-final rel15-handoff rel15-views rel15-pictures \
	rel15-bench rel15-checks rel15-ci rel15-signoff rel15-route-stage

# PATCHED SOURCES
rel15-source: $(REL15_SOURCE)/design.json

$(REL15_DIR)/source.sha256: FORCE
	$(call stamp,$@,$(ECO_FROZEN_RTL) tb/batik_pifo_tb.sv design.json $(REL15_PATCHES),)

$(REL15_SOURCE)/design.json: $(REL15_DIR)/source.sha256
	rm -rf $(REL15_SOURCE)
	mkdir -p $(REL15_SOURCE)/tb
	cp -r rtl $(REL15_SOURCE)/rtl
	cp tb/batik_pifo_tb.sv $(REL15_SOURCE)/tb/
	cp design.json $(REL15_SOURCE)/design.json
	for patch in $(REL15_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(REL15_SOURCE) < $$patch || exit 1; \
	done
	sed -i -e 's|"rtl/|"$(REL15_SOURCE)/rtl/|' $@
	cd $(REL15_SOURCE) && for file in $$(find tb -type f); do \
		sed -i -e "s|\"$$file\"|\"$(REL15_SOURCE)/$$file\"|" design.json; \
	done

# SYNTHESIS
rel15-synth: $(REL15_NETLIST)

$(REL15_SYNTH_DIR)/inputs.sha256: $(REL15_SOURCE)/design.json $(APPROVED_DIR)/dont_use.txt FORCE
	$(call stamp,$@,$(REL15_RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(APPROVED_DIR)/dont_use.txt,$(SYNTH_SETTINGS))

$(REL15_NETLIST): $(REL15_SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(call run_synthesis,$(TOP),$(REL15_SYNTH_DIR),$(REL15_RTL_FILES),constraints/func.sdc,$(APPROVED_DIR)/dont_use.txt)
	@$(call synthesis_summary,$(REL15_SYNTH_DIR))

# LAYOUT
# The flow of release 1.1, its stages keyed as there, on the new netlist.
REL15_LAYOUT = FLOW_BUILD=$(REL15_BASE) PNR_NETLIST=$(REL15_NETLIST)

rel15-base: $(REL15_NETLIST)
	$(MAKE) --no-print-directory $(REL15_LAYOUT) final

# SPARE CELLS ON THE ROUTED DATABASE
rel15-route: $(REL15_RESULTS)/5_route.odb

REL15_SPARE_REACH = 40

$(REL15_DIR)/route.sha256: rel15-base FORCE
	$(call stamp,$@,$(REL15_EDITS) eco/eco.tcl eco/spares.tcl $(REL15_START)/6_final.odb $(REL15_START)/6_final.sdc $(MODE_INPUTS) $(BACK_SETTINGS),cores=$(PNR_CORES) hold_margin=$(ECO_HOLD_MARGIN) reach=$(REL15_SPARE_REACH))

$(REL15_RESULTS)/5_route.odb: $(REL15_DIR)/route.sha256
	rm -rf $(REL15_FLOW)
	mkdir -p $(REL15_RESULTS)
	cp $(REL15_START)/6_final.odb $(REL15_RESULTS)/eco_0_start.odb
	cp $(REL15_START)/6_final.sdc $(REL15_RESULTS)/eco_0_start.sdc
	$(MAKE) --no-print-directory FLOW_BUILD=$(REL15_FLOW) rel15-route-stage

rel15-route-stage:
	ECO_EDITS=$(abspath $(REL15_EDITS)) ECO_SPARES=$(abspath eco/spares.tcl) ECO_SPARE_REACH=$(REL15_SPARE_REACH) \
		FLOW_SCRIPTS=$(FLOW_SCRIPTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(BACK_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=eco > /dev/null \
		|| { tail -20 $(FLOW_WORK)/logs/eco.log; exit 1; }
	grep '^eco: \(chain lengths\|cells\|spares\)' $(FLOW_WORK)/logs/eco.log
	cp $(FLOW_REPORTS)/eco_route_drc.rpt $(FLOW_REPORTS)/5_route_drc.rpt
	cd $(FLOW_RESULTS) && $(BACK_MAKE) 5_route.odb.def > /dev/null && mv 5_route.odb.def 5_route.def

# FINAL STAGE, HAND-OFF AND VIEWS
# Release 1.5's hand-off. The views/ folder holds release 1.6's.
REL15_HANDOFF = $(abspath $(REL15_DIR)/handoff)

rel15-final: $(REL15_RESULTS)/6_final.figures

$(REL15_RESULTS)/6_final.figures: $(REL15_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(REL15_FLOW) eco-final-stage
	cp $(abspath $(REL15_FLOW))/reports/6_final.figures $@

rel15-handoff: $(REL15_RESULTS)/6_final.figures
	$(MAKE) --no-print-directory FLOW_BUILD=$(REL15_FLOW) HANDOFF=$(REL15_HANDOFF) handoff-package

rel15-views:
	$(MAKE) --no-print-directory HANDOFF=$(REL15_HANDOFF) views

# PICTURES
# The placed and the routed layout, the latter with the spare clusters and
# the revision ties marked.
rel15-pictures: $(REL15_RESULTS)/6_final.figures
	$(MAKE) --no-print-directory $(REL15_LAYOUT) layout-picture
	cd $(REL15_FLOW) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) REGFILE_VIEW=$(abspath $(REGFILE_VIEW)) \
		DEF_FILE=$(REL15_RESULTS)/final.def IMAGE_FILE=$(abspath $(REL15_FLOW))/layout_final.png \
		$(PICTURE_TOOL) -exit $(FLOW_SCRIPTS)/picture.tcl > picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py $(REL15_RESULTS)/final.def $(REL15_FLOW)/layout_final.png \
		$(REL15_FLOW)/layout_spares.png --pattern 'spare_*_tielo' --pattern 'spare_revision_*' --color white --radius 7

# BENCHES OF THE PATCHED RTL
# This release's fault runs, each first seen to fail on the RTL of release
# 1.4, then every fault and reset-skew run of release 1.4 with word partners
# taken without a wait (+partner_wait=0), the revision bench, and the
# overrun bench with the event's hold and the records' flags (+hold +sticky).
# Last the monitor's unit bench, first seen to fail on two planted faults.
REL15_BENCH_DIR = $(REL15_DIR)/bench
REL15_REVISION  = +revision=00000150
REL15_FAULT_ARGS = +partner_wait=0

# $(call rel15_runs,LIST,TOP,RUNS,PREFIX,OUTCOME,ARGS): OUTCOME pass or fail
define rel15_runs
for run in $(3); do \
	log=$(REL15_BENCH_DIR)/$(4)$$run.log; \
	$(call simulate,$(1),$(2),$$log,+test=$$run $(6) $(SCRUB_PERIOD)); status=$$?; \
	if [ $(5) = pass ]; then \
		[ $$status = 0 ] && tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	else \
		[ $$status = 1 ] && grep -q '^BENCH FAIL' $$log || { echo "$$run does not fail on release 1.4"; tail -20 $$log; exit 1; }; \
	fi; \
done
endef

rel15-bench: $(REL15_SOURCE)/design.json $(REL14_SOURCE)/design.json
	mkdir -p $(REL15_BENCH_DIR)
	@$(call file_list,$(REL15_BENCH_DIR)/faults.f,$(REL15_RTL_FILES) $(REL15_MODELS) $(REL14_BENCH))
	@$(call file_list,$(REL15_BENCH_DIR)/skew.f,$(REL15_RTL_FILES) $(REL15_MODELS) $(REL14_SKEW))
	@$(call file_list,$(REL15_BENCH_DIR)/faults_1_4.f,$(REL14_RTL_FILES) $(REL14_MODELS) $(REL14_BENCH))
	@$(call file_list,$(REL15_BENCH_DIR)/revision.f,$(REL15_RTL_FILES) $(REL15_MODELS) $(ECO13_BENCH))
	@$(call file_list,$(REL15_BENCH_DIR)/overrun.f,$(REL15_RTL_FILES) $(REL15_MODELS) $(ECO_BENCH))
	$(call rel15_runs,$(REL15_BENCH_DIR)/faults_1_4.f,batik_pifo_faults_tb,$(REL15_RUNS),release_1_4_,fail,)
	$(call rel15_runs,$(REL15_BENCH_DIR)/faults.f,batik_pifo_faults_tb,$(REL15_RUNS) $(REL15_KEPT_RUNS),,pass,$(REL15_FAULT_ARGS))
	$(call rel15_runs,$(REL15_BENCH_DIR)/skew.f,batik_pifo_reset_skew_tb,$(REL14_SKEW_RUNS),,pass,)
	$(call rel15_runs,$(REL15_BENCH_DIR)/revision.f,batik_pifo_revision_tb,$(ECO13_RUNS),revision_,pass,$(REL15_REVISION))
	$(call rel15_runs,$(REL15_BENCH_DIR)/overrun.f,batik_pifo_overrun_tb,$(ECO_RUNS),overrun_,pass,+hold +sticky)
	for fault in $(REL15_UNIT_FAULTS); do \
		copy=$(REL15_BENCH_DIR)/$$(basename $$fault .sed); \
		mkdir -p $$copy; \
		sed -f $$fault $(REL15_SOURCE)/rtl/pifo_scrub_monitor.sv > $$copy/pifo_scrub_monitor.sv; \
		! cmp -s $$copy/pifo_scrub_monitor.sv $(REL15_SOURCE)/rtl/pifo_scrub_monitor.sv || exit 1; \
		printf '%s\n' $(REL15_SOURCE)/rtl/pifo_pkg.sv $$copy/pifo_scrub_monitor.sv $(REL15_UNIT) > $$copy/monitor.f; \
		$(call simulate,$$copy/monitor.f,pifo_scrub_monitor_tb,$$copy/monitor.log,); \
		[ $$? = 1 ] && grep -q '^BENCH FAIL' $$copy/monitor.log || { echo "the monitor's unit bench passes with $$fault"; exit 1; }; \
	done
	@$(call file_list,$(REL15_BENCH_DIR)/monitor.f,$(REL15_SOURCE)/rtl/pifo_pkg.sv $(REL15_SOURCE)/rtl/pifo_scrub_monitor.sv $(REL15_UNIT))
	$(call simulate,$(REL15_BENCH_DIR)/monitor.f,pifo_scrub_monitor_tb,$(REL15_BENCH_DIR)/monitor.log,) \
		|| { tail -20 $(REL15_BENCH_DIR)/monitor.log; exit 1; }
	tail -1 $(REL15_BENCH_DIR)/monitor.log | grep -qx 'BENCH PASS' || { tail -20 $(REL15_BENCH_DIR)/monitor.log; exit 1; }

# OWN CHECKS ON THE LAYOUT
# As for releases 1.3 and 1.4: the floorplan and scan check of the placed layout,
# the routed layout with its spares, router markers, equivalence of the
# layout's netlist to the patched RTL, the scan shift, the four-state reset
# check and the cell report.
REL15_VERIFY = VERIFY_DIR=$(REL15_DIR)/verify VERIFY_DEF=$(REL15_RESULTS)/final.def RTL_MODELS="$(REL15_MODELS)" \
	XCHECK_FAULT_RTL=$(REL15_SOURCE)/rtl/pifo_enqueue_port.sv \
	RTL_FILES="$(REL15_RTL_FILES)" NETLIST=$(REL15_NETLIST) SYNTH_DIR=$(REL15_SYNTH_DIR) \
	HANDOFF_REPORT=$(REL15_DIR)/verify/handoff HANDOFF_NETLIST="$(REL15_RESULTS)/6_final.v $(REL15_RESULTS)/final.def"

REL15_FLOORPLAN = PNR_NOTCH_PINS=$(PNR_NOTCH_PINS) $(PYTHON) scripts/check_floorplan.py --stage routed \
	--spares $(REL15_SPARE_REACH)

rel15-checks: $(REL15_RESULTS)/6_final.figures
	mkdir -p $(REL15_DIR)/verify
	$(MAKE) --no-print-directory $(REL15_LAYOUT) check-floorplan
	sed -E -f tests/cases/spare_floating_input.sed $(REL15_RESULTS)/final.def > $(REL15_DIR)/verify/spare_floating.def
	! $(REL15_FLOORPLAN) $(REL15_DIR)/verify/spare_floating.def > $(REL15_DIR)/verify/spare_floating.txt
	grep '^FAIL spare ties' $(REL15_DIR)/verify/spare_floating.txt
	rm $(REL15_DIR)/verify/spare_floating.def
	$(REL15_FLOORPLAN) $(REL15_RESULTS)/final.def
	$(PYTHON) scripts/router_markers.py $(REL15_FLOW)/reports/5_route_drc.rpt $(REL15_RESULTS)/final.def \
		--pending signoff/pending
	$(MAKE) --no-print-directory $(REL15_VERIFY) equiv scan-sim xcheck handoff-report
	sed -f tests/cases/spare_flop_untied.sed $(REL15_DIR)/verify/layout/$(TOP).v > $(REL15_DIR)/verify/spare_untied.v
	! $(PYTHON) scripts/scan_chains.py $(REL15_DIR)/verify/spare_untied.v --top $(TOP) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		--table /dev/null --include /dev/null > $(REL15_DIR)/verify/spare_untied.txt
	grep '^FAIL: scan flop spare_[a-z0-9]*_0_flop is on no chain' $(REL15_DIR)/verify/spare_untied.txt
	rm $(REL15_DIR)/verify/spare_untied.v

# CONTINUOUS INTEGRATION
# The early sign-off check on the placed layout of this release as well.
rel15-ci: rel15-bench rel15-checks
	signoff run $(REL15_CONFIG) --early $(REL15_START)/3_place.def --out build/signoff/$(TOP)_rel15_early

# SIGN-OFF
rel15-signoff: rel15-handoff
	signoff run $(REL15_CONFIG) --out build/signoff/$(TOP)_rel15
	$(MAKE) --no-print-directory rel15-checks
	$(MAKE) --no-print-directory loop-slack LOOP_SLACK_TABLE=build/signoff/$(TOP)_rel15/timing/func/SS/sta.tsv
