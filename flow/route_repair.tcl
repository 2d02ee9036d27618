# POST-ROUTE REPAIR
# On extracted wires, in both modes at both corners. Cells that the repair
# adds or changes are placed and routed again incrementally. A route that
# still has markers is left as it is, since its extraction would not hold.
set report $::env(REPORTS_DIR)/5_2_route_check.rpt
drt::check_drc -output_file $report
set channel [open $report]
set markers [regexp -all {violation type} [read $channel]]
close $channel

if { $markers > 0 } {
  puts "route_repair: $markers markers left, timing is repaired once the route is clean"
} else {
  # The timer keeps the global-route estimates over a new extraction until
  # it reads that back as SPEF, here for each scene of both modes.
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
  read_extraction $spef
  report_worst_slack -max
  report_worst_slack -min

  # The repair runs on every clean route and finds its own endpoints in all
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
