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
  source [file join [file dirname [info script]] modes.tcl]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "route_repair: setup %.1f ps, hold %.1f ps on extracted wires" $setup $hold]

  if { $setup < 0 || $hold < 0 } {
    global_route -start_incremental
    repair_timing -setup_margin 0 -hold_margin $::env(ROUTE_HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    report_worst_slack -max
    report_worst_slack -min
  }
}
