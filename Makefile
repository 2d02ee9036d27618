TOP = batik_pifo
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

include tools/tools.mk

KIT = $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= rtl/pifo_pkg.sv $(filter-out rtl/pifo_pkg.sv,$(sort $(wildcard rtl/*.sv)))

APPROVED_DIR = build/approved
SYNTH_DIR = build/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: all approved synth cells vt FORCE
all: synth

# $(call stamp,FILE,INPUTS,WORDS): FILE is rewritten only when the content of the inputs or the words change,
# so a target behind it is rebuilt on a change of content, never of date alone.
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(3)'; sha256sum $(2); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# APPROVED CELLS
KIT_CELL_FILES = $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                 $(foreach tag,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(KIT)/lef/asap7_tech_1x_201209.lef

approved: $(APPROVED_DIR)/dont_use.txt

$(APPROVED_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,scripts/approved_cells.py $(KIT_CELL_FILES),$(KIT))

$(APPROVED_DIR)/dont_use.txt $(APPROVED_DIR)/approved.txt &: $(APPROVED_DIR)/inputs.sha256
	$(PYTHON) scripts/approved_cells.py --out $(APPROVED_DIR)

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(APPROVED_DIR)/dont_use.txt,$(SYNTH_SETTINGS))

$(SYNTH_DIR)/inputs.sha256: $(APPROVED_DIR)/dont_use.txt

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(call run_synthesis,$(TOP),$(SYNTH_DIR),$(RTL_FILES),constraints/func.sdc,$(APPROVED_DIR)/dont_use.txt)
	@$(call synthesis_summary,$(SYNTH_DIR))

cells: $(NETLIST)
	@grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/results.txt
	@$(PYTHON) scripts/vt_report.py $(NETLIST) --approved $(APPROVED_DIR)/approved.txt --out $(SYNTH_DIR)/$(TOP).vt.tsv \
	  | sed -n '/^top /,$$p'

# HAND-OFF CHECKS
# Any netlist: make vt VT_NETLIST=path/to/netlist.v
VT_NETLIST ?= $(NETLIST)
VT_OUT ?= $(SYNTH_DIR)/$(TOP).vt.tsv

vt: $(VT_NETLIST) $(APPROVED_DIR)/approved.txt
	$(PYTHON) scripts/vt_report.py $(VT_NETLIST) --approved $(APPROVED_DIR)/approved.txt --out $(VT_OUT)

# LAYOUT
-include flow/flow.mk

# VERIFICATION
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: model-test bench early ci

model-test:
	$(PYTHON) -m unittest discover -s model

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

include verify.mk
include eco/eco.mk
include eco/release_1_3.mk
include eco/release_1_4.mk
include eco/release_1_5.mk
include eco/release_1_6.mk

# ROUTED LAYOUT CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies, unrouted nets, router markers and negative slack, on
# the final layout. What fails here must stand in signoff/pending.
.PHONY: route-checks

route-checks: final
	signoff run $(SIGNOFF_CONFIG) --only constrained,sdc,exceptions,macros,grid,routing,slack --out build/signoff/route
	$(MAKE) --no-print-directory router-markers

# The router's own count marks every pin on the notch's edges against the
# notch. Those markers must stand in signoff/pending, and the row must go
# once they do. Any other marker fails, and the script must first be seen
# to catch one added to the report and the row left out.
.PHONY: router-markers

router-markers: final
	sed -f tests/cases/router_marker_off_notch.sed $(FLOW_REPORTS)/5_route_drc.rpt > $(FLOW_WORK)/marker_off_notch.rpt
	! $(PYTHON) scripts/router_markers.py $(FLOW_WORK)/marker_off_notch.rpt $(FLOW_RESULTS)/final.def \
		> $(FLOW_WORK)/marker_off_notch.log
	grep '^OTHER Short M4 net:enq_valid' $(FLOW_WORK)/marker_off_notch.log
	! $(PYTHON) scripts/router_markers.py $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_RESULTS)/final.def \
		--pending /dev/null > $(FLOW_WORK)/marker_unlisted.log
	grep '^FAIL pending: .* markers against the notch and no router.notch_markers row' $(FLOW_WORK)/marker_unlisted.log
	$(PYTHON) scripts/router_markers.py $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_RESULTS)/final.def \
		--pending signoff/pending

# TIMING VIEWS IN CORNER ORDER
# Each committed view (held to the rebuilt ones by the sign-off) must have
# every clock-to-output arc faster at FF than at TT and at TT than at SS, as
# a view written with one corner loaded has. The script must first fail on
# a fast view that carries the slow corner's delays.
.PHONY: view-corners

view-corners:
	@mkdir -p build/views
	! $(PYTHON) scripts/view_corners.py views/$(TOP)_slow.lib views/$(TOP)_typical.lib views/$(TOP)_slow.lib \
		> build/views/corners_slow_as_fast.txt
	grep -q '^FAIL .* not in corner order' build/views/corners_slow_as_fast.txt
	$(PYTHON) scripts/view_corners.py views/$(TOP)_fast.lib views/$(TOP)_typical.lib views/$(TOP)_slow.lib

# SIGN-OFF
# Every stage from a clean checkout to the hand-off views, the whole sign-off
# run in both modes, and our own scripts for what it does not measure, for
# the frozen release 1.1, then for release 1.2's ECO, release 1.3's and
# releases 1.4, 1.5 and 1.6.
.PHONY: signoff

signoff: handoff
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(TOP)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-routed router-markers power-grid equiv scan-sim xcheck scrub-bench gated-reads handoff-report view-corners
	$(MAKE) --no-print-directory loop-slack
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco13-signoff
	$(MAKE) --no-print-directory rel14-signoff
	$(MAKE) --no-print-directory rel15-signoff
	$(MAKE) --no-print-directory rel16-signoff

# CRITICAL LOOPS
# The worst setup slack of each critical loop, read from the last whole
# sign-off run's table at SS in the functional mode. The script must first
# refuse a table without setup rows.
.PHONY: loop-slack

LOOP_SLACK_TABLE ?= build/signoff/$(TOP)/timing/func/SS/sta.tsv

loop-slack:
	! $(PYTHON) scripts/loop_slack.py tests/cases/loop_slack_hold_only.tsv > build/signoff/loop_slack_bad.txt
	grep '^FAIL inputs: no setup slack rows' build/signoff/loop_slack_bad.txt
	$(PYTHON) scripts/loop_slack.py $(LOOP_SLACK_TABLE)

# CONTINUOUS INTEGRATION
# The function checks, then the flow at full size to the final layout with
# the early check on the placed layout, the floorplan and scan check, the
# routed layout's checks, equivalence, the scan shift, the four-state reset
# check, the hand-off cell report and the timing views' corner order. Then
# release 1.2's ECO on that layout through detailed routing, its bench, and
# its own checks with equivalence to the patched RTL, and release 1.3's the
# same way on the layout of release 1.2. Last, releases 1.4 to 1.6, each
# laid out afresh from its RTL, with its spares, benches and own checks.
ci: model-test bench scrub-bench gated-reads place early check-floorplan route-checks check-floorplan-routed equiv scan-sim xcheck handoff-report view-corners eco-ci eco13-ci rel14-ci rel15-ci rel16-ci

FORCE:
