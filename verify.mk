include tools/verification.mk

# LAYOUT NETLIST
# The checks read the newest layout that the flow has written, or build the
# whole flow when there is none. Any DEF can be given as VERIFY_DEF.
VERIFY_DIR     = build/verify
VERIFY_TIMEOUT ?= 900
VERIFY_STAGES  = 3_place 4_cts 5_route final
VERIFY_DEF    ?= $(or $(lastword $(wildcard $(VERIFY_STAGES:%=$(FLOW_RESULTS)/%.def))),$(FLOW_RESULTS)/final.def)

MACROS       = fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64
LAYOUT_LEFS  = $(KIT)/lef/asap7_tech_1x_201209.lef \
               $(foreach tag,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
               $(KIT)/lef/fakeregfile_32x46.lef $(KIT)/lef/fakeregfile_64x64.lef $(REGFILE_VIEW)
LAYOUT_DIR     = $(VERIFY_DIR)/layout
LAYOUT_NETLIST = $(LAYOUT_DIR)/$(TOP).v
SIM_NETLIST    = $(LAYOUT_DIR)/$(TOP).sim.v

.PHONY: scan-sim xcheck scrub-bench gated-reads equiv handoff-report

$(LAYOUT_DIR)/inputs.sha256: $(VERIFY_DEF) $(REGFILE_VIEW) FORCE
	$(call stamp,$@,$(VERIFY_DEF) scripts/layout_netlist.tcl,$(VERIFY_DEF) $(LAYOUT_LEFS))

$(LAYOUT_NETLIST): $(LAYOUT_DIR)/inputs.sha256
	rm -f $@
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(abspath $(VERIFY_DEF)) LAYOUT_NETLIST=$(abspath $@) \
	$(call run_layout_script,scripts/layout_netlist.tcl,$(LAYOUT_DIR)/netlist.log)
	@echo "netlist written from $(VERIFY_DEF)"

# The kit models its cells in RVT only. The thresholds share each cell's
# function, so the simulation copy names the RVT twin of every cell.
$(SIM_NETLIST): $(LAYOUT_NETLIST)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@.new
	mv $@.new $@

# SIMULATION MODELS
CELL_MODELS  = $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v)) $(KIT)/verilog/stdcell/empty.v
MACRO_MODELS = $(MACROS:%=tb/models/%.sv)
RTL_MODELS   = tb/models/ICGx1_ASAP7_75t_R.sv tb/cells/ICGx5_ASAP7_75t_R.sv $(MACRO_MODELS)

# $(call file_list,FILE,SOURCES)
file_list = printf '%s\n' $(2) > $(1)

# SCAN SHIFT
# Every chain is traced in the netlist, and the bench shifts a pattern through
# all of them at once. The same bench must first fail on a copy with one scan
# enable cut.
SCAN_DIR = $(VERIFY_DIR)/scan
SCAN_SOURCES = $(call simulation_include,$(SCAN_DIR)) tests/cases/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS)

scan-sim: $(LAYOUT_NETLIST) $(SIM_NETLIST)
	@test -n "$(filter-out %/empty.v,$(CELL_MODELS))" || { echo "no cell models in $(KIT)/verilog/stdcell"; exit 1; }
	mkdir -p $(SCAN_DIR)/fault
	$(PYTHON) scripts/scan_chains.py $(LAYOUT_NETLIST) --top $(TOP) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		--table $(SCAN_DIR)/chains.tsv --include $(SCAN_DIR)/scan_chains.svh

	sed -f tests/cases/scan_enable_cut.sed $(SIM_NETLIST) > $(SCAN_DIR)/fault/$(TOP).v
	! cmp -s $(SIM_NETLIST) $(SCAN_DIR)/fault/$(TOP).v
	@$(call file_list,$(SCAN_DIR)/fault/files.f,$(SCAN_SOURCES) $(SCAN_DIR)/fault/$(TOP).v)
	! $(call simulate,$(SCAN_DIR)/fault/files.f,scan_shift_tb,$(SCAN_DIR)/fault/shift.log,$(SIMULATION_NETLIST_OPTIONS))
	grep '^SCAN FAIL' $(SCAN_DIR)/fault/shift.log

	@$(call file_list,$(SCAN_DIR)/files.f,$(SCAN_SOURCES) $(SIM_NETLIST))
	$(call simulate,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/shift.log,$(SIMULATION_NETLIST_OPTIONS)) \
		|| { tail -30 $(SCAN_DIR)/shift.log; exit 1; }
	@grep -E '^(chain|SCAN)' $(SCAN_DIR)/shift.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

# UNKNOWN CONTROL OUTPUTS
# The RTL and the layout netlist start from X, get both resets and idle
# inputs, and must keep every control output known. Each run must first fail
# on a copy with the enqueue ready register left unknown.
XCHECK_DIR = $(VERIFY_DIR)/xcheck
XCHECK_FAULT_RTL = rtl/pifo_enqueue_port.sv
XCHECK_RTL = $(patsubst $(XCHECK_FAULT_RTL),$(XCHECK_DIR)/fault/$(notdir $(XCHECK_FAULT_RTL)),$(RTL_FILES))

xcheck: $(SIM_NETLIST)
	mkdir -p $(XCHECK_DIR)/fault

	sed -f tests/cases/xcheck_no_reset.sed $(XCHECK_FAULT_RTL) > $(XCHECK_DIR)/fault/$(notdir $(XCHECK_FAULT_RTL))
	! cmp -s $(XCHECK_FAULT_RTL) $(XCHECK_DIR)/fault/$(notdir $(XCHECK_FAULT_RTL))
	@$(call file_list,$(XCHECK_DIR)/fault/rtl.f,tests/cases/xcheck_tb.sv $(XCHECK_RTL) $(RTL_MODELS))
	! $(call simulate,$(XCHECK_DIR)/fault/rtl.f,xcheck_tb,$(XCHECK_DIR)/fault/rtl.log)
	grep '^XCHECK FAIL' $(XCHECK_DIR)/fault/rtl.log

	sed -f tests/cases/xcheck_floating_input.sed $(SIM_NETLIST) > $(XCHECK_DIR)/fault/$(TOP).v
	! cmp -s $(SIM_NETLIST) $(XCHECK_DIR)/fault/$(TOP).v
	@$(call file_list,$(XCHECK_DIR)/fault/netlist.f,tests/cases/xcheck_tb.sv $(XCHECK_DIR)/fault/$(TOP).v $(CELL_MODELS) $(MACRO_MODELS))
	! $(call simulate,$(XCHECK_DIR)/fault/netlist.f,xcheck_tb,$(XCHECK_DIR)/fault/netlist.log,$(SIMULATION_NETLIST_OPTIONS))
	grep '^XCHECK FAIL' $(XCHECK_DIR)/fault/netlist.log

	@$(call file_list,$(XCHECK_DIR)/rtl.f,tests/cases/xcheck_tb.sv $(RTL_FILES) $(RTL_MODELS))
	$(call simulate,$(XCHECK_DIR)/rtl.f,xcheck_tb,$(XCHECK_DIR)/rtl.log) || { tail -20 $(XCHECK_DIR)/rtl.log; exit 1; }
	@sed -n 's/^\(core\|fabric\|XCHECK\)/RTL: \1/p' $(XCHECK_DIR)/rtl.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log

	@$(call file_list,$(XCHECK_DIR)/netlist.f,tests/cases/xcheck_tb.sv $(SIM_NETLIST) $(CELL_MODELS) $(MACRO_MODELS))
	$(call simulate,$(XCHECK_DIR)/netlist.f,xcheck_tb,$(XCHECK_DIR)/netlist.log,$(SIMULATION_NETLIST_OPTIONS)) \
		|| { tail -20 $(XCHECK_DIR)/netlist.log; exit 1; }
	@sed -n 's/^\(core\|fabric\|XCHECK\)/netlist: \1/p' $(XCHECK_DIR)/netlist.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist.log

# SCRUB BENCH
# The directed scrub bench runs on the RTL. Each planted scrub rule must
# first fail the run named beside it: the rule of release 1.0, which
# rewrites every tag that is not live and leaves none to misread, and rules
# off by one at either bound.
SCRUB_DIR = $(VERIFY_DIR)/scrub
SCRUB_BENCH = tb/batik_pifo_scrub_tb.sv
SCRUB_RUNS = unwritten rewritten misread bounds
SCRUB_FAULTS = scrub_old_rule:misread scrub_at_least_2_16:bounds scrub_beyond_2_16_plus_1:bounds \
               scrub_short_of_3_2_16:bounds
SCRUB_FAULT_RTL = rtl/pifo_rank_unit.sv
SCRUB_RTL = $(patsubst $(SCRUB_FAULT_RTL),$(SCRUB_DIR)/fault/$(notdir $(SCRUB_FAULT_RTL)),$(RTL_FILES))
SCRUB_PERIOD = +period_ns=$(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

scrub-bench:
	mkdir -p $(SCRUB_DIR)/fault
	@$(call file_list,$(SCRUB_DIR)/fault/files.f,$(SCRUB_RTL) $(RTL_MODELS) $(SCRUB_BENCH))
	for fault in $(SCRUB_FAULTS); do \
		rule=$${fault%%:*}; run=$${fault##*:}; \
		sed -f tests/cases/$$rule.sed $(SCRUB_FAULT_RTL) > $(SCRUB_DIR)/fault/$(notdir $(SCRUB_FAULT_RTL)); \
		! cmp -s $(SCRUB_FAULT_RTL) $(SCRUB_DIR)/fault/$(notdir $(SCRUB_FAULT_RTL)) || exit 1; \
		! $(call simulate,$(SCRUB_DIR)/fault/files.f,batik_pifo_scrub_tb,$(SCRUB_DIR)/fault/$$rule.log,+test=$$run $(SCRUB_PERIOD)) \
			|| { echo "$$rule passed +test=$$run"; exit 1; }; \
		grep -m1 "^BENCH FAIL $$run" $(SCRUB_DIR)/fault/$$rule.log || exit 1; \
	done

	@$(call file_list,$(SCRUB_DIR)/files.f,$(RTL_FILES) $(RTL_MODELS) $(SCRUB_BENCH))
	for run in $(SCRUB_RUNS); do \
		$(call simulate,$(SCRUB_DIR)/files.f,batik_pifo_scrub_tb,$(SCRUB_DIR)/$$run.log,+test=$$run $(SCRUB_PERIOD)) \
			|| { tail -20 $(SCRUB_DIR)/$$run.log; exit 1; }; \
		tail -1 $(SCRUB_DIR)/$$run.log | grep -qx 'BENCH PASS' || { tail -20 $(SCRUB_DIR)/$$run.log; exit 1; }; \
		grep -h '^'$$run: $(SCRUB_DIR)/$$run.log; \
	done

# GATED READS
# A gated register file keeps its read data when its read port is not
# clocked, so no testbench run shows a use of data from a cycle without a
# read. This copy of the RTL holds every register-file gate open, so each
# macro is clocked in every cycle and its model returns unknown data after
# an edge with the read enable low, and the testbench's runs go through it
# in four states. The check must first fail on a copy whose level 3 takes
# the word of a bank that it did not read.
GATED_DIR = $(VERIFY_DIR)/gated_reads
GATED_RTL_FILES = rtl/pifo_flow_table.sv rtl/pifo_leaf_stage.sv
GATED_FAULT_RTL = rtl/pifo_leaf_stage.sv
GATED_COPY = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(GATED_RTL_FILES)),$(1)/$(notdir $(file)),$(file)))
GATED_RUNS = $(shell $(PYTHON) -c 'import json; print(*(run.split("=")[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')

gated-reads:
	@test -n "$(GATED_RUNS)" || { echo "no testbench runs in design.json"; exit 1; }
	mkdir -p $(GATED_DIR)/fault
	for file in $(GATED_RTL_FILES); do \
		sed -f tests/cases/register_file_gates_open.sed $$file > $(GATED_DIR)/$$(basename $$file); \
		! cmp -s $$file $(GATED_DIR)/$$(basename $$file) || exit 1; \
	done
	sed -f tests/cases/level3_unread_bank.sed $(GATED_DIR)/$(notdir $(GATED_FAULT_RTL)) \
		> $(GATED_DIR)/fault/$(notdir $(GATED_FAULT_RTL))
	! cmp -s $(GATED_DIR)/$(notdir $(GATED_FAULT_RTL)) $(GATED_DIR)/fault/$(notdir $(GATED_FAULT_RTL))
	cp $(GATED_DIR)/$(notdir $(filter-out $(GATED_FAULT_RTL),$(GATED_RTL_FILES))) $(GATED_DIR)/fault/
	@$(call file_list,$(GATED_DIR)/fault/files.f,$(call GATED_COPY,$(GATED_DIR)/fault) $(RTL_MODELS) tb/batik_pifo_tb.sv)
	! $(call simulate,$(GATED_DIR)/fault/files.f,batik_pifo_tb,$(GATED_DIR)/fault/backtoback.log,+test=backtoback $(SCRUB_PERIOD))
	grep -m1 '^BENCH FAIL: unknown' $(GATED_DIR)/fault/backtoback.log

	@$(call file_list,$(GATED_DIR)/files.f,$(call GATED_COPY,$(GATED_DIR)) $(RTL_MODELS) tb/batik_pifo_tb.sv)
	for run in $(GATED_RUNS); do \
		$(call simulate,$(GATED_DIR)/files.f,batik_pifo_tb,$(GATED_DIR)/$$run.log,+test=$$run $(SCRUB_PERIOD)) \
			|| { tail -20 $(GATED_DIR)/$$run.log; exit 1; }; \
		tail -1 $(GATED_DIR)/$$run.log | grep -qx 'BENCH PASS' || { tail -20 $(GATED_DIR)/$$run.log; exit 1; }; \
		echo "$$run: BENCH PASS with the register-file gates open"; \
	done

# EQUIVALENCE
# Both the layout netlist and the synthesized one are compared with the RTL
# in functional mode, scan outputs left out of both sides. A copy of the
# layout netlist with one register stuck must first be found unequal.
EQUIV_DIR = $(VERIFY_DIR)/equiv
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach family,SIMPLE INVBUF AO OA SEQ,\
                $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) $(MACROS:%=$(KIT)/lib/NLDM/%.lib)
EQUIV_CLOCKS = $(shell $(PYTHON) -c 'import json; print(*(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_REMOVED = scan_out

# $(call equivalence_inputs,FOLDER,NETLIST,FAULT)
define equivalence_inputs
rm -rf $(1)
mkdir -p $(1)/in
cp $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/reference.v.boxes $(1)/in/
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
$(PYTHON) scripts/remove_outputs.py $(2) --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED)) --out $(1)/in/netlist.v
$(if $(3),sed -i.clean -f $(3) $(1)/in/netlist.v && ! cmp -s $(1)/in/netlist.v $(1)/in/netlist.v.clean && rm $(1)/in/netlist.v.clean)
endef

equivalence_run = $(call equivalence_check,$(1),$(TOP),$(EQUIV_LIBERTY),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS))

$(EQUIV_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) tools/verification.mk,$(EQUIV_LIBERTY) $(EQUIV_REMOVED))

$(EQUIV_DIR)/reference.v: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call equivalence_reference,$(TOP),$@,$(RTL_FILES),$(EQUIV_LIBERTY),$(EQUIV_REMOVED))

equiv: $(EQUIV_DIR)/reference.v $(LAYOUT_NETLIST) $(NETLIST)
	@test -n "$(EQUIV_CLOCKS)" || { echo "no clocks in design.json"; exit 1; }
	$(call equivalence_inputs,$(EQUIV_DIR)/fault,$(LAYOUT_NETLIST),tests/cases/equiv_stuck_register.sed)
	$(call equivalence_run,$(EQUIV_DIR)/fault); test $$? -eq 1
	@echo "stuck register: $$($(call equivalence_verdict,$(EQUIV_DIR)/fault)) in $$(cat $(EQUIV_DIR)/fault/seconds.txt) s"

	$(call equivalence_inputs,$(EQUIV_DIR)/layout,$(LAYOUT_NETLIST))
	$(call equivalence_run,$(EQUIV_DIR)/layout) || { tail -20 $(EQUIV_DIR)/layout/run.log; exit 1; }
	@echo "layout ($(VERIFY_DEF)): $$($(call equivalence_verdict,$(EQUIV_DIR)/layout)) in $$(cat $(EQUIV_DIR)/layout/seconds.txt) s"

	$(call equivalence_inputs,$(EQUIV_DIR)/synth,$(NETLIST))
	$(call equivalence_run,$(EQUIV_DIR)/synth) || { tail -20 $(EQUIV_DIR)/synth/run.log; exit 1; }
	@echo "synthesis ($(NETLIST)): $$($(call equivalence_verdict,$(EQUIV_DIR)/synth)) in $$(cat $(EQUIV_DIR)/synth/seconds.txt) s"

# HAND-OFF CELL REPORT
# Every instance of the final netlist with its cell and threshold, checked
# against the approved list and the SLVT share. The script must first fail
# on a netlist with barred cells and too much SLVT.
HANDOFF_REPORT  = build/handoff
HANDOFF_NETLIST ?= $(FLOW_RESULTS)/6_final.v

$(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/final.def

handoff-report: $(HANDOFF_NETLIST) $(APPROVED_DIR)/approved.txt
	mkdir -p $(HANDOFF_REPORT) $(VERIFY_DIR)
	! timeout $(VERIFY_TIMEOUT) $(PYTHON) scripts/vt_report.py tests/cases/vt_report_bad.v \
		--approved $(APPROVED_DIR)/approved.txt --out $(VERIFY_DIR)/vt_report_bad.tsv > $(VERIFY_DIR)/vt_report_bad.txt
	grep '^FAIL: .* not on the approved list' $(VERIFY_DIR)/vt_report_bad.txt
	grep '^FAIL: SLVT share' $(VERIFY_DIR)/vt_report_bad.txt
	{ sha256sum $(HANDOFF_NETLIST) && timeout $(VERIFY_TIMEOUT) $(PYTHON) scripts/vt_report.py $(HANDOFF_NETLIST) \
		--approved $(APPROVED_DIR)/approved.txt --out $(HANDOFF_REPORT)/cells.tsv; } > $(HANDOFF_REPORT)/cells.txt \
		|| { sed -n '1p;/^top /,$$p' $(HANDOFF_REPORT)/cells.txt; exit 1; }
	@sed -n '1p;/^top /,$$p' $(HANDOFF_REPORT)/cells.txt
