# CONSTRAINTS
# Port budgets follow the tree once it is built, so the constraints are read
# again.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# REPAIR
# Setup binds at the slow corner and hold at the fast one, in either mode.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
