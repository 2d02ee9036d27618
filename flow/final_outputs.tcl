set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)

# PARASITICS BY CORNER
# The kit has one set of extraction rules, so every corner's file holds the
# same extraction. A route that was not extracted gets the estimates of each
# corner instead.
if { [file exists $results/6_final.spef] } {
  foreach corner $::env(CORNERS) {
    file copy -force $results/6_final.spef $results/${design}_$corner.spef
  }
} else {
  estimate_parasitics -global_routing -spef_file $results/$design.spef
}

# HAND-OFF CONSTRAINTS
# Each mode as written, with the tree built, in a self-contained file.
source [file join [file dirname [info script]] modes.tcl]
write_sdc -mode func $results/$design.sdc
write_sdc -mode shift $results/${design}_shift.sdc
