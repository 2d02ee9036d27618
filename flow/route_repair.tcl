# POST-ROUTE REPAIR
# On extracted wires, in both modes at both corners. Cells that the repair
# adds or changes are placed and routed again incrementally. A route that
# extraction refuses, one with shorts, is left as it is. The router's own
# markers at the pins on the notch's edges lie against the notch, where no
# metal is, and do not stop the repair.
# The timer keeps the global-route estimates over a new extraction until it
# reads that back as SPEF, here for each scene of both modes.
source [file join [file dirname [info script]] modes.tcl]
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
proc read_extraction { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
}

if { [catch { read_extraction $spef } message] } {
  puts "route_repair: extraction refused ($message), timing is repaired once the route is clean"
} else {
  report_worst_slack -max
  report_worst_slack -min

  # The repair runs on every extracted route and finds its own endpoints in all
  # four scenes, since a slack query that names no scene reads only one. The
  # detailed-routing step loads no don't-use list, and without it the hold
  # repair took barred HB delay cells.
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $::env(ROUTE_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  read_extraction $spef
  report_worst_slack -max
  report_worst_slack -min
}
