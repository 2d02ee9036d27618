export DESIGN_NAME     = batik_pifo
export DESIGN_NICKNAME = batik_pifo
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS HAND-OFF
export SYNTH_NETLIST_FILES ?= $(abspath build/synth/batik_pifo.v)
export SDC_FILE            ?= $(abspath constraints/func.sdc)

# LIBRARIES
# LVT comes first, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES       = fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64

# The flow reads its own copy of the fakeregfile_128x64 abstract, with the
# M4 supply bars cut back from the pin edge (make's build/views rule).
REGFILE_VIEW ?= $(FLOW_DIR)../build/views/fakeregfile_128x64.lef
ifeq ($(wildcard $(REGFILE_VIEW)),)
  $(error $(REGFILE_VIEW) is missing; the register file view is written first)
endif
export ADDITIONAL_LEFS = $(foreach m,fakeregfile_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef) \
	$(abspath $(REGFILE_VIEW))
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells left out of every step: the project's barred cells, as in synthesis,
# and cells no step may add (scan flops come from the scan swap, clock gates
# from the netlist). The platform sets this list after the design does,
# hence the override.
PNR_DONT_USE_FILE ?= $(FLOW_DIR)../build/approved/dont_use.txt
ifeq ($(wildcard $(PNR_DONT_USE_FILE)),)
  $(error $(PNR_DONT_USE_FILE) is missing; the approved cell list comes first)
endif
override DONT_USE_CELLS = $(strip $(file < $(PNR_DONT_USE_FILE))) SDF* ICG* DFFHQx4* DFFLQ*
export DONT_USE_CELLS

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export PDN_TCL            = $(FLOW_DIR)pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

# 1 puts the dequeue pins on the notch's inner edges, as specified; 0 puts
# them on the outer edges beside the notch.
export PNR_NOTCH_PINS ?= 1

# Row cut-back around macros, in microns. The tap cells are also the rows'
# end caps, so even the 6.5 um rows of the flow table's channels get a tap
# at each end.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.08 1.08

# PLACEMENT
# Macros take 43% of the core and the cells under a third of the rest. At
# 0.62 the placer spread the root over the corner and its own paths missed
# by 20 ps; at 0.70 they meet.
export PLACE_DENSITY         = 0.70
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export TNS_END_PERCENT       = 100
export SKIP_REPORT_METRICS   = 0

# CLOCK TREE, ROUTING AND FINISHING
-include $(FLOW_DIR)config_back.mk
