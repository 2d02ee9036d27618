# LAYOUT STAGES
# The stock OpenROAD flow runs each stage on the synthesized netlist. A stage
# is redone when the content of its inputs changes: each stage keeps a key,
# the hashes of its inputs, and the key's file is only rewritten when they
# differ. Every stage leaves its database and a DEF in build/flow/results.

# A trial layout can run beside the main one in a folder of its own
# (make route FLOW_BUILD=build/trial).
FLOW_BUILD   ?= build/flow
FLOW_WORK    := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results
FLOW_SCRIPTS := $(abspath flow)
PNR_NETLIST  ?= build/synth/batik_pifo.v
PNR_SDC      ?= constraints/func.sdc
PNR_DONT_USE ?= build/approved/dont_use.txt
PNR_CORES    ?= 8
PICTURE_TOOL ?= openroad
PYTHON       ?= python3
REGFILE_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
REGFILE_VIEW    = build/views/fakeregfile_128x64.lef

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SCRIPTS)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_WORK)/logs \
	REPORTS_DIR=$(FLOW_WORK)/reports \
	OBJECTS_DIR=$(FLOW_WORK)/objects \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(PNR_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) \
	PNR_DONT_USE_FILE=$(abspath $(PNR_DONT_USE))

FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_SDC) $(PNR_DONT_USE) $(REGFILE_VIEW) \
	$(addprefix $(FLOW_SCRIPTS)/,config.mk floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl)
PLACE_INPUTS = $(FLOW_WORK)/floorplan.key $(FLOW_SCRIPTS)/scan_stitch.tcl

# Writes the key of stage $(1) from the files $(2).
define stage_key
	@mkdir -p $(FLOW_WORK)
	@{ sha256sum $(2) && echo "$(OPENROAD_EXE) cores=$(PNR_CORES) notch_pins=$(PNR_NOTCH_PINS)"; } > $(FLOW_WORK)/$(1).key.new
	@if cmp -s $(FLOW_WORK)/$(1).key.new $(FLOW_WORK)/$(1).key; then \
		rm $(FLOW_WORK)/$(1).key.new; \
	else \
		mv $(FLOW_WORK)/$(1).key.new $(FLOW_WORK)/$(1).key; \
	fi
endef

.PHONY: floorplan place layout-picture layout-picture-final check-floorplan check-floorplan-routed power-grid FORCE

floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_RESULTS)/3_place.def

$(FLOW_WORK)/floorplan.key: $(PNR_NETLIST) $(PNR_DONT_USE) $(REGFILE_VIEW) FORCE
	$(call stage_key,floorplan,$(FLOORPLAN_INPUTS))

$(FLOW_WORK)/place.key: $(FLOW_RESULTS)/2_floorplan.def FORCE
	$(call stage_key,place,$(PLACE_INPUTS))

# REGISTER FILE VIEW
# The kit's fakeregfile_128x64 abstract starts its M4 supply bars 0.048 um
# from the pin edge, where the other register files keep 0.096 um, and the
# router cannot reach a pin level with a bar without a spacing marker. The
# flow reads a copy with the bars cut back to 0.096 um. The script must
# refuse its own output, which has no bar left to cut.
$(REGFILE_VIEW): $(REGFILE_KIT_LEF) scripts/fix_regfile_lef.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/fix_regfile_lef.py $(REGFILE_KIT_LEF) $@.new
	! $(PYTHON) scripts/fix_regfile_lef.py $@.new $@.again > $@.again.log
	grep -q '^FAIL: 0 M4 supply rectangles' $@.again.log
	rm -f $@.again.log
	mv $@.new $@

# FLOORPLAN
# The netlist and SDC are copied in as the flow's synthesis results, so the
# flow starts from them and never runs its own synthesis. The GDS merge's
# layer file lists the LEFs but is not rebuilt when they change, so it is
# removed here.
$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_WORK)/floorplan.key
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/[1-6]_*
	rm -f $(FLOW_WORK)/objects/klayout.lyt
	cp $(PNR_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	$(FLOW_MAKE) 2_floorplan.odb.def
	mv $(FLOW_RESULTS)/2_floorplan.odb.def $@

# PLACEMENT
$(FLOW_RESULTS)/3_place.def: $(FLOW_WORK)/place.key
	rm -f $(FLOW_RESULTS)/[3-6]_*
	$(FLOW_MAKE) do-place
	$(FLOW_MAKE) 3_place.odb.def
	mv $(FLOW_RESULTS)/3_place.odb.def $@

# PICTURES
# The placed design, and the routed one once the final stage has run.
layout-picture: $(FLOW_WORK)/layout.png
layout-picture-final: $(FLOW_WORK)/layout_final.png

$(FLOW_WORK)/layout.png: $(FLOW_RESULTS)/3_place.def $(FLOW_SCRIPTS)/picture.tcl $(REGFILE_VIEW)
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) REGFILE_VIEW=$(abspath $(REGFILE_VIEW)) \
		DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE_TOOL) -exit $(FLOW_SCRIPTS)/picture.tcl

$(FLOW_WORK)/layout_final.png: $(FLOW_RESULTS)/final.def $(FLOW_SCRIPTS)/picture.tcl $(REGFILE_VIEW)
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) REGFILE_VIEW=$(abspath $(REGFILE_VIEW)) \
		DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE_TOOL) -exit $(FLOW_SCRIPTS)/picture.tcl

# FLOORPLAN CHECK
# The check must first be seen to catch a pin moved off its edge, and a
# macro grid strap moved into the open core.
check-floorplan: $(FLOW_RESULTS)/3_place.def
	sed -f tests/cases/pin_off_edge.sed $< > $(FLOW_WORK)/pin_off_edge.def
	! PNR_NOTCH_PINS=$(PNR_NOTCH_PINS) $(PYTHON) scripts/check_floorplan.py $(FLOW_WORK)/pin_off_edge.def \
		> $(FLOW_WORK)/pin_off_edge.log
	grep '^FAIL pins enqueue' $(FLOW_WORK)/pin_off_edge.log
	sed -E '0,/NEW M6 ([0-9]+) \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/s//NEW M6 \1 + SHAPE STRIPE ( 40000 60000 ) ( 47000 60000 )/' \
		$< > $(FLOW_WORK)/strap_off_macro.def
	! PNR_NOTCH_PINS=$(PNR_NOTCH_PINS) $(PYTHON) scripts/check_floorplan.py $(FLOW_WORK)/strap_off_macro.def \
		> $(FLOW_WORK)/strap_off_macro.log
	grep '^FAIL macro straps' $(FLOW_WORK)/strap_off_macro.log
	PNR_NOTCH_PINS=$(PNR_NOTCH_PINS) $(PYTHON) scripts/check_floorplan.py $<

# ROUTED FLOORPLAN CHECK
# The same check on the final layout, where utilization is held to the
# target's band of half a point.
check-floorplan-routed: $(FLOW_RESULTS)/final.def
	PNR_NOTCH_PINS=$(PNR_NOTCH_PINS) $(PYTHON) scripts/check_floorplan.py $< --stage routed

# POWER GRID
# Connection and static drop of both supplies on the placed design. The
# check must first be seen to catch a register file left off the grid.
GRID_REPORT = $(FLOW_WORK)/reports/3_power_grid.rpt

power-grid: $(FLOW_RESULTS)/3_place.def
	rm -f $(GRID_REPORT) $(FLOW_WORK)/reports/3_power_grid_fault.rpt
	PNR_GRID_FAULT=1 $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/power_grid.tcl \
		RUN_LOG_NAME_STEM=3_power_grid_fault > /dev/null
	mv $(GRID_REPORT) $(FLOW_WORK)/reports/3_power_grid_fault.rpt
	grep '^FAIL VDD macros' $(FLOW_WORK)/reports/3_power_grid_fault.rpt
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/power_grid.tcl \
		RUN_LOG_NAME_STEM=3_power_grid > /dev/null
	cat $(GRID_REPORT)
	grep -q '^POWER GRID PASS' $(GRID_REPORT)

# CLOCK TREE, ROUTING AND FINISHING
-include $(FLOW_SCRIPTS)/back.mk
