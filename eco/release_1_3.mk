# RELEASE 1.3 ECO
# Release 1.2 stays as eco/eco.mk builds it. Its patch and then this
# release's are applied to a copy of the frozen sources under build/eco13/src,
# synthesized by the same script, and brought into the 1.2 routed database by
# eco/eco.tcl with the spare cells of eco/spares.tcl.
ECO13_DIR       = build/eco13
ECO13_SOURCE    = $(ECO13_DIR)/src
ECO13_PATCHES   = eco/release_1_2.patch eco/release_1_3.patch
ECO13_SYNTH_DIR = $(ECO13_DIR)/synth
ECO13_NETLIST   = $(ECO13_SYNTH_DIR)/$(TOP).v
ECO13_FLOW      = $(ECO13_DIR)/flow
ECO13_RESULTS   = $(abspath $(ECO13_FLOW))/results
ECO13_EDITS     = $(ECO13_DIR)/edits.tcl
ECO13_KEPT      = eco/kept_nets_1_3.txt
ECO13_START     = $(ECO_RESULTS)
ECO13_CONFIG    = signoff/$(TOP)_eco13.toml
ECO13_BENCH     = eco/tb/batik_pifo_revision_tb.sv
ECO13_RUNS      = revision write core_reset first_access hold_window unmapped

# Cell models that the patches add (the revision ties) join the frozen ones.
ECO13_MODELS = $(RTL_MODELS) $(sort $(wildcard $(ECO13_SOURCE)/tb/cells/*.sv))

ECO13_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(*(f for f in json.load(open(sys.argv[1]))["files"]))' \
                    $(ECO13_SOURCE)/design.json 2>/dev/null)

.PHONY: eco13-source eco13-synth eco13-cones eco13-route eco13-final eco13-handoff eco13-views eco13-pictures \
	eco13-bench eco13-checks eco13-ci eco13-signoff eco13-route-stage

# PATCHED SOURCES
# Files that the patches add under tb/ are read from the copy, like the
# testbench.
eco13-source: $(ECO13_SOURCE)/design.json

$(ECO13_DIR)/source.sha256: FORCE
	$(call stamp,$@,$(ECO_FROZEN_RTL) tb/batik_pifo_tb.sv design.json $(ECO13_PATCHES),)

$(ECO13_SOURCE)/design.json: $(ECO13_DIR)/source.sha256
	rm -rf $(ECO13_SOURCE)
	mkdir -p $(ECO13_SOURCE)/tb
	cp -r rtl $(ECO13_SOURCE)/rtl
	cp tb/batik_pifo_tb.sv $(ECO13_SOURCE)/tb/
	cp design.json $(ECO13_SOURCE)/design.json
	for patch in $(ECO13_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO13_SOURCE) < $$patch || exit 1; \
	done
	sed -i -e 's|"rtl/|"$(ECO13_SOURCE)/rtl/|' $@
	cd $(ECO13_SOURCE) && for file in $$(find tb -type f); do \
		sed -i -e "s|\"$$file\"|\"$(ECO13_SOURCE)/$$file\"|" design.json; \
	done

# SYNTHESIS OF THE PATCHED RTL
eco13-synth: $(ECO13_NETLIST)

$(ECO13_SYNTH_DIR)/inputs.sha256: $(ECO13_SOURCE)/design.json $(APPROVED_DIR)/dont_use.txt FORCE
	$(call stamp,$@,$(ECO13_RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(APPROVED_DIR)/dont_use.txt,$(SYNTH_SETTINGS))

$(ECO13_NETLIST): $(ECO13_SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(call run_synthesis,$(TOP),$(ECO13_SYNTH_DIR),$(ECO13_RTL_FILES),constraints/func.sdc,$(APPROVED_DIR)/dont_use.txt)
	@$(call synthesis_summary,$(ECO13_SYNTH_DIR))

# CONES
# Against the netlist of the 1.2 routed database.
eco13-cones: $(ECO13_EDITS)

$(ECO13_DIR)/cones.sha256: $(ECO13_NETLIST) FORCE
	@test -s $(ECO13_START)/6_final.v || $(MAKE) --no-print-directory eco-final
	$(call stamp,$@,$(ECO13_NETLIST) $(ECO13_START)/6_final.v $(ECO13_KEPT) scripts/eco_cones.py,)

$(ECO13_EDITS): $(ECO13_DIR)/cones.sha256
	$(PYTHON) scripts/eco_cones.py $(ECO13_NETLIST) $(ECO13_START)/6_final.v --kept $(ECO13_KEPT) \
		--prefix eco13 --out $@ --report $(ECO13_DIR)/cones.txt

# ECO ON THE ROUTED DATABASE
# The 1.2 final database is the start. The same script as for 1.2 makes the
# edit, and eco/spares.tcl places the spare clusters before legalization.
eco13-route: $(ECO13_RESULTS)/5_route.odb

ECO13_SPARE_REACH = 40

$(ECO13_DIR)/route.sha256: $(ECO13_EDITS) FORCE
	@test -s $(ECO13_START)/6_final.odb || $(MAKE) --no-print-directory eco-final
	$(call stamp,$@,$(ECO13_EDITS) eco/eco.tcl eco/spares.tcl $(ECO13_START)/6_final.odb $(ECO13_START)/6_final.sdc $(MODE_INPUTS) $(BACK_SETTINGS),cores=$(PNR_CORES) hold_margin=$(ECO_HOLD_MARGIN) reach=$(ECO13_SPARE_REACH))

$(ECO13_RESULTS)/5_route.odb: $(ECO13_DIR)/route.sha256
	rm -rf $(ECO13_FLOW)
	mkdir -p $(ECO13_RESULTS)
	cp $(ECO13_START)/6_final.odb $(ECO13_RESULTS)/eco_0_start.odb
	cp $(ECO13_START)/6_final.sdc $(ECO13_RESULTS)/eco_0_start.sdc
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO13_FLOW) eco13-route-stage

eco13-route-stage:
	ECO_EDITS=$(abspath $(ECO13_EDITS)) ECO_SPARES=$(abspath eco/spares.tcl) ECO_SPARE_REACH=$(ECO13_SPARE_REACH) \
		FLOW_SCRIPTS=$(FLOW_SCRIPTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(BACK_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=eco > /dev/null \
		|| { tail -20 $(FLOW_WORK)/logs/eco.log; exit 1; }
	grep '^eco: \(chain lengths\|cells\|spares\)' $(FLOW_WORK)/logs/eco.log
	cp $(FLOW_REPORTS)/eco_route_drc.rpt $(FLOW_REPORTS)/5_route_drc.rpt
	cd $(FLOW_RESULTS) && $(BACK_MAKE) 5_route.odb.def > /dev/null && mv 5_route.odb.def 5_route.def

# FINAL STAGE, HAND-OFF AND VIEWS
# As for release 1.2. Release 1.3's hand-off is the one that views/ holds.
ECO13_HANDOFF = $(abspath $(ECO13_DIR)/handoff)

eco13-final: $(ECO13_RESULTS)/6_final.figures

$(ECO13_RESULTS)/6_final.figures: $(ECO13_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO13_FLOW) eco-final-stage
	cp $(abspath $(ECO13_FLOW))/reports/6_final.figures $@

eco13-handoff: $(ECO13_RESULTS)/6_final.figures
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO13_FLOW) HANDOFF=$(ECO13_HANDOFF) handoff-package

eco13-views:
	$(MAKE) --no-print-directory HANDOFF=$(ECO13_HANDOFF) views

# PICTURES
# The routed layout with the spare clusters and the revision edit marked.
eco13-pictures: $(ECO13_RESULTS)/6_final.figures
	cd $(ECO13_FLOW) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) REGFILE_VIEW=$(abspath $(REGFILE_VIEW)) \
		DEF_FILE=$(ECO13_RESULTS)/final.def IMAGE_FILE=$(abspath $(ECO13_FLOW))/layout_final.png \
		$(PICTURE_TOOL) -exit $(FLOW_SCRIPTS)/picture.tcl > picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py $(ECO13_RESULTS)/final.def $(ECO13_FLOW)/layout_final.png \
		$(ECO13_FLOW)/layout_spares.png --pattern 'spare_*_tielo' --pattern 'spare_revision_*' --color white --radius 7
	$(PYTHON) scripts/mark_cells.py $(ECO13_RESULTS)/final.def $(ECO13_FLOW)/layout_spares.png \
		$(ECO13_FLOW)/layout_eco_cells.png --added $(ECO13_FLOW)/reports/eco_changes.txt --exclude 'spare_*'

# BENCHES OF THE PATCHED RTL
# The revision bench, and the overrun bench of release 1.2 again.
ECO13_BENCH_DIR = $(ECO13_DIR)/bench

eco13-bench: $(ECO13_SOURCE)/design.json
	mkdir -p $(ECO13_BENCH_DIR)
	@$(call file_list,$(ECO13_BENCH_DIR)/revision.f,$(ECO13_RTL_FILES) $(ECO13_MODELS) $(ECO13_BENCH))
	@$(call file_list,$(ECO13_BENCH_DIR)/overrun.f,$(ECO13_RTL_FILES) $(ECO13_MODELS) $(ECO_BENCH))
	for run in $(ECO13_RUNS); do \
		$(call simulate,$(ECO13_BENCH_DIR)/revision.f,batik_pifo_revision_tb,$(ECO13_BENCH_DIR)/$$run.log,+test=$$run $(SCRUB_PERIOD)) \
			|| { tail -20 $(ECO13_BENCH_DIR)/$$run.log; exit 1; }; \
		tail -1 $(ECO13_BENCH_DIR)/$$run.log | grep -qx 'BENCH PASS' || { tail -20 $(ECO13_BENCH_DIR)/$$run.log; exit 1; }; \
	done
	for run in $(ECO_RUNS); do \
		$(call simulate,$(ECO13_BENCH_DIR)/overrun.f,batik_pifo_overrun_tb,$(ECO13_BENCH_DIR)/overrun_$$run.log,+test=$$run $(SCRUB_PERIOD)) \
			|| { tail -20 $(ECO13_BENCH_DIR)/overrun_$$run.log; exit 1; }; \
		tail -1 $(ECO13_BENCH_DIR)/overrun_$$run.log | grep -qx 'BENCH PASS' || { tail -20 $(ECO13_BENCH_DIR)/overrun_$$run.log; exit 1; }; \
	done

# OWN CHECKS ON THE ECO'S LAYOUT
# As for release 1.2, with the spare checks of the floorplan script, which
# must first fail on a spare input left floating.
ECO13_VERIFY = VERIFY_DIR=$(ECO13_DIR)/verify VERIFY_DEF=$(ECO13_RESULTS)/final.def RTL_MODELS="$(ECO13_MODELS)" \
	EQUIVALENCE_TEMPLATE=tools/equivalence_eco.yaml XCHECK_FAULT_RTL=$(ECO13_SOURCE)/rtl/pifo_enqueue_port.sv \
	RTL_FILES="$(ECO13_RTL_FILES)" NETLIST=$(ECO13_NETLIST) SYNTH_DIR=$(ECO13_SYNTH_DIR) \
	HANDOFF_REPORT=$(ECO13_DIR)/verify/handoff HANDOFF_NETLIST="$(ECO13_RESULTS)/6_final.v $(ECO13_RESULTS)/final.def"

ECO13_FLOORPLAN = PNR_NOTCH_PINS=$(PNR_NOTCH_PINS) $(PYTHON) scripts/check_floorplan.py --stage routed \
	--spares $(ECO13_SPARE_REACH)

eco13-checks: $(ECO13_RESULTS)/6_final.figures
	mkdir -p $(ECO13_DIR)/verify
	sed -E -f tests/cases/spare_floating_input.sed $(ECO13_RESULTS)/final.def > $(ECO13_DIR)/verify/spare_floating.def
	! $(ECO13_FLOORPLAN) $(ECO13_DIR)/verify/spare_floating.def > $(ECO13_DIR)/verify/spare_floating.txt
	grep '^FAIL spare ties' $(ECO13_DIR)/verify/spare_floating.txt
	rm $(ECO13_DIR)/verify/spare_floating.def
	$(ECO13_FLOORPLAN) $(ECO13_RESULTS)/final.def
	$(PYTHON) scripts/router_markers.py $(ECO13_FLOW)/reports/5_route_drc.rpt $(ECO13_RESULTS)/final.def \
		--pending signoff/pending
	$(MAKE) --no-print-directory $(ECO13_VERIFY) equiv scan-sim xcheck handoff-report
	sed -f tests/cases/spare_flop_untied.sed $(ECO13_DIR)/verify/layout/$(TOP).v > $(ECO13_DIR)/verify/spare_untied.v
	! $(PYTHON) scripts/scan_chains.py $(ECO13_DIR)/verify/spare_untied.v --top $(TOP) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		--table /dev/null --include /dev/null > $(ECO13_DIR)/verify/spare_untied.txt
	grep '^FAIL: scan flop spare_[a-z0-9]*_0_flop is on no chain' $(ECO13_DIR)/verify/spare_untied.txt
	rm $(ECO13_DIR)/verify/spare_untied.v

# CONTINUOUS INTEGRATION
eco13-ci: eco13-bench eco13-checks

# SIGN-OFF OF THE ECO
eco13-signoff: eco13-handoff
	signoff run $(ECO13_CONFIG) --out build/signoff/$(TOP)_eco13
	$(MAKE) --no-print-directory eco13-checks
	$(MAKE) --no-print-directory loop-slack LOOP_SLACK_TABLE=build/signoff/$(TOP)_eco13/timing/func/SS/sta.tsv
