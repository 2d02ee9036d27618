# CLOCK TREE
# One tree a clock, built from LVT buffers. The tool's own tree options, such
# as its bound on skew, come from the tools' make include as PNR_CTS_ARGS.
export PRE_CTS_TCL  = $(FLOW_DIR)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_repair.tcl
export CTS_ARGS     = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(PNR_CTS_ARGS)

# Timing is repaired in the hook, once the tree stands and the constraints
# of both modes have been read with it.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCKED_SDC_FILE       = $(SDC_FILE)
export SHIFT_SDC_FILE        ?= $(abspath $(FLOW_DIR)../constraints/shift.sdc)

# The margin covers what sign-off's extraction adds to short paths over the
# flow's estimates. With 5 ps an input path still missed hold there by 1.6 ps.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# The flow drops the hold margin before detailed routing, so the repair on
# extracted wires gets it under a name of its own.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)route_prepare.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)route_repair.tcl
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)

# FINISHING
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_outputs.tcl
