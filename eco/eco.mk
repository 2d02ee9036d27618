# RELEASE 1.2 ECO
# Release 1.1 stays as its sources build it. The change is a patch, applied
# to a copy of the RTL, the locked testbench and the design list under
# build/eco/src, synthesized by the same script, and brought into the 1.1
# routed database by eco/eco.tcl. Every stage keeps a key of its inputs.
ECO_DIR       = build/eco
ECO_SOURCE    = $(ECO_DIR)/src
ECO_PATCH     = eco/release_1_2.patch
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST   = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW      = $(ECO_DIR)/flow
ECO_RESULTS   = $(abspath $(ECO_FLOW))/results
ECO_EDITS     = $(ECO_DIR)/edits.tcl
ECO_START     = build/flow/results
ECO_CONFIG    = signoff/$(TOP)_eco.toml
ECO_BENCH     = eco/tb/batik_pifo_overrun_tb.sv
ECO_RUNS      = e1 e1_edge workload backlog clear clear_race e3 resets first_access map

# The patched RTL in the order of the design list, which the patch extends.
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(*(f for f in json.load(open(sys.argv[1]))["files"]))' \
                  $(ECO_SOURCE)/design.json 2>/dev/null)

.PHONY: eco-source eco-synth eco-cones eco-route eco-final eco-bench eco-checks eco-ci eco-signoff \
	eco-route-stage eco-final-stage

# PATCHED SOURCES
eco-source: $(ECO_SOURCE)/design.json

# The frozen sources by name, since the checks below run with RTL_FILES set
# to the patched copy.
ECO_FROZEN_RTL = rtl/pifo_pkg.sv $(filter-out rtl/pifo_pkg.sv,$(sort $(wildcard rtl/*.sv)))

$(ECO_DIR)/source.sha256: FORCE
	$(call stamp,$@,$(ECO_FROZEN_RTL) tb/batik_pifo_tb.sv design.json $(ECO_PATCH),)

$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tb
	cp -r rtl $(ECO_SOURCE)/rtl
	cp tb/batik_pifo_tb.sv $(ECO_SOURCE)/tb/
	cp design.json $(ECO_SOURCE)/design.json.frozen
	cp design.json $(ECO_SOURCE)/design.json
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	sed -i -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/batik_pifo_tb.sv"|"$(ECO_SOURCE)/tb/batik_pifo_tb.sv"|' $@
	rm $(ECO_SOURCE)/design.json.frozen

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.1. This netlist is the reference
# for equivalence and the source of the new logic's cells.
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCE)/design.json $(APPROVED_DIR)/dont_use.txt FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(APPROVED_DIR)/dont_use.txt,$(SYNTH_SETTINGS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(call run_synthesis,$(TOP),$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),constraints/func.sdc,$(APPROVED_DIR)/dont_use.txt)
	@$(call synthesis_summary,$(ECO_SYNTH_DIR))

# CONES
# The new registers and the edited register inputs, from the patched netlist
# against the netlist of the 1.1 routed database.
eco-cones: $(ECO_EDITS)

$(ECO_DIR)/cones.sha256: $(ECO_NETLIST) FORCE
	@test -s $(ECO_START)/6_final.v || $(MAKE) --no-print-directory final
	$(call stamp,$@,$(ECO_NETLIST) $(ECO_START)/6_final.v eco/kept_nets.txt scripts/eco_cones.py,)

$(ECO_EDITS): $(ECO_DIR)/cones.sha256
	$(PYTHON) scripts/eco_cones.py $(ECO_NETLIST) $(ECO_START)/6_final.v --kept eco/kept_nets.txt \
		--out $@ --report $(ECO_DIR)/cones.txt

# ECO ON THE ROUTED DATABASE
# The 1.1 final database is the start. The script saves a database after
# each of its steps and leaves 5_route.odb for the final stage.
eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_DIR)/route.sha256: $(ECO_EDITS) FORCE
	$(call stamp,$@,$(ECO_EDITS) eco/eco.tcl $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(MODE_INPUTS) $(BACK_SETTINGS),cores=$(PNR_CORES) hold_margin=$(ECO_HOLD_MARGIN))

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/route.sha256
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) eco-route-stage

# Hold repair on the edited paths, in ps. The start database's hold paths
# all have 12.5 ps or more at sign-off, so none of them falls under it.
ECO_HOLD_MARGIN = 5

eco-route-stage:
	ECO_EDITS=$(abspath $(ECO_EDITS)) FLOW_SCRIPTS=$(FLOW_SCRIPTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(BACK_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=eco > /dev/null \
		|| { tail -20 $(FLOW_WORK)/logs/eco.log; exit 1; }
	grep '^eco: \(chain lengths\|cells\)' $(FLOW_WORK)/logs/eco.log
	cp $(FLOW_REPORTS)/eco_route_drc.rpt $(FLOW_REPORTS)/5_route_drc.rpt
	cd $(FLOW_RESULTS) && $(BACK_MAKE) 5_route.odb.def > /dev/null && mv 5_route.odb.def 5_route.def

# FINAL STAGE OF THE ECO
# As for release 1.1: the final report with extraction, the GDS, the views
# one corner a session, and the stage's figures.
eco-final: $(ECO_RESULTS)/6_final.figures

$(ECO_RESULTS)/6_final.figures: $(ECO_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) eco-final-stage
	cp $(abspath $(ECO_FLOW))/reports/6_final.figures $@

eco-final-stage:
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/final.* $(addprefix $(FLOW_RESULTS)/,$(VIEWS))
	$(BACK_MAKE) do-final
	$(BACK_MAKE) do-gds
	$(write_views)
	ln -f $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/final.gds
	ln -f $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/final.def
	$(MAKE) --no-print-directory $(FLOW_REPORTS)/eco_final.figures
	cp $(FLOW_REPORTS)/eco_final.figures $(FLOW_REPORTS)/6_final.figures

$(FLOW_REPORTS)/eco_final.figures: FORCE
	$(call stage_report,6_final,spef)
	mv $@.new $@
	cat $@

# HAND-OFF OF THE ECO
# Release 1.2's hand-off comes from the ECO, and make eco-views copies its
# abstract, timing views and pin tables into views/.
ECO_HANDOFF = $(abspath $(ECO_DIR)/handoff)

.PHONY: eco-handoff eco-views

eco-handoff: $(ECO_RESULTS)/6_final.figures
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) handoff-package

eco-views:
	$(MAKE) --no-print-directory HANDOFF=$(ECO_HANDOFF) views

# PICTURES
# The routed ECO, with a red ring on each cell that the ECO added.
.PHONY: eco-pictures

eco-pictures: $(ECO_RESULTS)/6_final.figures
	cd $(ECO_FLOW) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) REGFILE_VIEW=$(abspath $(REGFILE_VIEW)) \
		DEF_FILE=$(ECO_RESULTS)/final.def IMAGE_FILE=$(abspath $(ECO_FLOW))/layout_final.png \
		$(PICTURE_TOOL) -exit $(FLOW_SCRIPTS)/picture.tcl > picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py $(ECO_RESULTS)/final.def $(ECO_FLOW)/layout_final.png \
		$(ECO_FLOW)/layout_eco_cells.png --added $(ECO_FLOW)/reports/eco_changes.txt

# BENCH OF THE NEW FUNCTION
# Directed runs on the patched RTL.
ECO_BENCH_DIR = $(ECO_DIR)/bench

eco-bench: $(ECO_SOURCE)/design.json
	mkdir -p $(ECO_BENCH_DIR)
	@$(call file_list,$(ECO_BENCH_DIR)/files.f,$(ECO_RTL_FILES) $(RTL_MODELS) $(ECO_BENCH))
	for run in $(ECO_RUNS); do \
		$(call simulate,$(ECO_BENCH_DIR)/files.f,batik_pifo_overrun_tb,$(ECO_BENCH_DIR)/$$run.log,+test=$$run $(SCRUB_PERIOD)) \
			|| { tail -20 $(ECO_BENCH_DIR)/$$run.log; exit 1; }; \
		tail -1 $(ECO_BENCH_DIR)/$$run.log | grep -qx 'BENCH PASS' || { tail -20 $(ECO_BENCH_DIR)/$$run.log; exit 1; }; \
		grep -h '^'$$run: $(ECO_BENCH_DIR)/$$run.log || true; \
	done

# OWN CHECKS ON THE ECO'S LAYOUT
# The same scripts as for release 1.1, on the ECO's final DEF and the
# patched RTL. The release 1.1 flow's own stages are left alone: the
# floorplan and marker checks read the ECO's files directly, after their
# targets for release 1.1 have been seen to fail on planted faults.
# The equivalence job for the ECO takes no hints from synthesis: they name
# nine registers by the patched netlist's register kinds, where the routed
# database keeps the frozen names.
ECO_VERIFY = VERIFY_DIR=$(ECO_DIR)/verify VERIFY_DEF=$(ECO_RESULTS)/final.def \
	EQUIVALENCE_TEMPLATE=tools/equivalence_eco.yaml XCHECK_FAULT_RTL=$(ECO_SOURCE)/rtl/pifo_enqueue_port.sv \
	RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	HANDOFF_REPORT=$(ECO_DIR)/verify/handoff HANDOFF_NETLIST="$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/final.def"

eco-checks: $(ECO_RESULTS)/6_final.figures
	PNR_NOTCH_PINS=$(PNR_NOTCH_PINS) $(PYTHON) scripts/check_floorplan.py $(ECO_RESULTS)/final.def --stage routed
	$(PYTHON) scripts/router_markers.py $(ECO_FLOW)/reports/5_route_drc.rpt $(ECO_RESULTS)/final.def \
		--pending signoff/pending
	$(MAKE) --no-print-directory $(ECO_VERIFY) equiv scan-sim xcheck handoff-report

# CONTINUOUS INTEGRATION
# The ECO through detailed routing and the final stage, the bench of the new
# function, and the own checks with equivalence to the patched RTL.
eco-ci: eco-bench eco-checks

# SIGN-OFF OF THE ECO
eco-signoff: eco-handoff
	signoff run $(ECO_CONFIG) --out build/signoff/$(TOP)_eco
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory loop-slack LOOP_SLACK_TABLE=build/signoff/$(TOP)_eco/timing/func/SS/sta.tsv
