# TOOLS
SYNTHESIS ?= gatesyn
PLACE_AND_ROUTE ?= /usr/local/bin/laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# OpenROAD-flow-scripts runs its stages in this program.
OPENROAD_EXE ?= $(PLACE_AND_ROUTE)
export OPENROAD_EXE

# The tree builder's own options: no inverters in the tree, and a bound on
# skew, without which it spends skew on timing.
export PNR_CTS_ARGS ?= -no_inverters -max_skew 25

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1)

# SYNTHESIS
# Logic maps to LVT and SLVT; RVT is read for the instantiated clock gates. The leak price makes each SLVT
# cell count a fifth larger than its LVT twin, which keeps SLVT near 6% of the cells and leaves the rest of
# the 35% allowance to timing repair after placement.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_THRESHOLDS ?= LVT SLVT
SYNTH_LEAK_PRICE ?= 0.2
SYNTH_SETTINGS = $(TOOL_VERSIONS) effort=$(SYNTH_EFFORT) thresholds=$(SYNTH_THRESHOLDS) leak_price=$(SYNTH_LEAK_PRICE)

# $(call run_synthesis,TOP,OUT_DIR,RTL_FILES,SDC,DONT_USE)
define run_synthesis
SYNTH_TOP=$(1) SYNTH_DIR=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_DONT_USE=$(5) \
SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THRESHOLDS="$(SYNTH_THRESHOLDS)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
$(SYNTHESIS) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# $(call synthesis_summary,OUT_DIR): the tool's own result line
synthesis_summary = grep -h 'FLOW-040' $(1)/synth.log
