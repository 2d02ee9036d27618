# SETTINGS
BACK_MODES     = func shift
BACK_CORNERS   = slow fast
PNR_SHIFT_SDC ?= constraints/shift.sdc
BACK_SETTINGS  = $(FLOW_SCRIPTS)/config.mk $(FLOW_SCRIPTS)/config_back.mk tools/tools.mk
MODE_INPUTS    = $(PNR_SDC) $(PNR_SHIFT_SDC) $(FLOW_SCRIPTS)/modes.tcl
BACK_MAKE      = $(FLOW_MAKE) SHIFT_SDC_FILE=$(abspath $(PNR_SHIFT_SDC))
REPORT_SCRIPTS = $(abspath scripts/stage_report.tcl scripts/clock_report.tcl scripts/layout_report.tcl)
FLOW_REPORTS   = $(FLOW_WORK)/reports
HANDOFF        = $(abspath build/handoff)

CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(MODE_INPUTS) $(BACK_SETTINGS) \
	$(addprefix $(FLOW_SCRIPTS)/,cts_prepare.tcl cts_repair.tcl)
ROUTE_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(MODE_INPUTS) $(BACK_SETTINGS) \
	$(addprefix $(FLOW_SCRIPTS)/,route_prepare.tcl route_repair.tcl)
FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(MODE_INPUTS) $(BACK_SETTINGS) \
	$(addprefix $(FLOW_SCRIPTS)/,final_prepare.tcl final_outputs.tcl views.tcl)

VIEWS = $(TOP).lef $(TOP).sdc $(TOP)_shift.sdc \
	$(foreach corner,$(BACK_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

# Runs the report of stage $(1) in both modes at every corner, on parasitics
# of kind $(2), into reports/STAGE.figures.
define stage_report
	for mode in $(BACK_MODES); do \
		for corner in $(BACK_CORNERS); do \
			$(BACK_MAKE) run RUN_SCRIPT=$(abspath scripts/stage_report.tcl) \
				RUN_LOG_NAME_STEM=$(1)_report_$${mode}_$$corner REPORT_STAGE=$(1) REPORT_MODE=$$mode \
				REPORT_CORNER=$$corner REPORT_PARASITICS=$(2) > /dev/null || exit 1; \
		done; \
	done
	grep -h '^figure' $(foreach mode,$(BACK_MODES),$(foreach corner,$(BACK_CORNERS),\
		$(FLOW_WORK)/logs/$(1)_report_$(mode)_$(corner).log)) > $@.new
	test $$(grep -c '_setup_wns_ps' $@.new) -eq $(words $(foreach mode,$(BACK_MODES),$(BACK_CORNERS)))
endef

# STAGES
# Keyed by their inputs' content like the stages before them. Each leaves its
# database and a DEF in the results, and its figures in the reports.
.PHONY: cts route final

cts: $(FLOW_REPORTS)/4_cts.figures
route: $(FLOW_REPORTS)/5_route.figures
final: $(FLOW_REPORTS)/6_final.figures

# A stage whose results were removed, by a stage before it among others, is
# run again even when its inputs are unchanged. final.def is a hard link
# that outlives the removal of 6_final.def, so the final stage looks for its
# database too.
$(FLOW_WORK)/cts.key: $(FLOW_RESULTS)/3_place.def FORCE
	@test -e $(FLOW_RESULTS)/4_cts.def || rm -f $@
	$(call stage_key,cts,$(CTS_INPUTS))

$(FLOW_WORK)/route.key: $(FLOW_REPORTS)/4_cts.figures FORCE
	@test -e $(FLOW_RESULTS)/5_route.def || rm -f $@
	$(call stage_key,route,$(ROUTE_INPUTS))

$(FLOW_WORK)/final.key: $(FLOW_REPORTS)/5_route.figures FORCE
	@test -e $(FLOW_RESULTS)/final.def -a -e $(FLOW_RESULTS)/6_final.odb || rm -f $@
	$(call stage_key,final,$(FINAL_INPUTS))

# CLOCK TREE
$(FLOW_RESULTS)/4_cts.def: $(FLOW_WORK)/cts.key
	rm -f $(FLOW_RESULTS)/4_*
	$(BACK_MAKE) do-cts
	$(BACK_MAKE) 4_cts.odb.def
	mv $(FLOW_RESULTS)/4_cts.odb.def $@

$(FLOW_REPORTS)/4_cts.figures: $(FLOW_RESULTS)/4_cts.def $(REPORT_SCRIPTS)
	$(call stage_report,4_cts,placement)
	mv $@.new $@
	cat $@

# ROUTING
# Global routing stops before detailed routing where the nets do not fit the
# tracks, with the congestion in reports/congestion.rpt. The figures count the
# overflow against the capacity less the layers' reserve.
$(FLOW_RESULTS)/5_route.def: $(FLOW_WORK)/route.key
	rm -f $(FLOW_RESULTS)/5_*
	$(BACK_MAKE) do-route
	$(BACK_MAKE) 5_route.odb.def
	mv $(FLOW_RESULTS)/5_route.odb.def $@

$(FLOW_REPORTS)/5_route.figures: $(FLOW_RESULTS)/5_route.def $(REPORT_SCRIPTS)
	$(call stage_report,5_route,extraction)
	awk '/Final congestion report/ { table = 1 } table && /^Total/ { print "figure grt_overflow", $$NF; table = 0 }' \
		$(FLOW_WORK)/logs/5_1_grt.log | tail -1 >> $@.new
	echo "figure router_markers $$(grep -c 'violation type' $(FLOW_REPORTS)/5_route_drc.rpt)" >> $@.new
	mv $@.new $@
	cat $@

# FINISHING
# final.def and final.gds are written last, so that a stage that stopped
# halfway is run again.
$(FLOW_RESULTS)/final.def: $(FLOW_WORK)/final.key
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/final.* $(addprefix $(FLOW_RESULTS)/,$(VIEWS))
	$(BACK_MAKE) do-final
	$(BACK_MAKE) do-gds
	$(write_views)
	ln -f $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/final.gds
	ln -f $(FLOW_RESULTS)/6_final.def $@

$(FLOW_REPORTS)/6_final.figures: $(FLOW_RESULTS)/final.def $(REPORT_SCRIPTS)
	$(call stage_report,6_final,spef)
	mv $@.new $@
	cat $@

# HAND-OFF
-include $(FLOW_SCRIPTS)/handoff.mk
