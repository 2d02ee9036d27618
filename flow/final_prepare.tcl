# UPPER LAYERS
# The platform gives M8 and M9 no resistance, and the power grid analysis of
# the final report stops on the straps there (PSM-0021). The values are those
# of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ROUTE CHECK
# A route with markers may refuse extraction. Its final report and views then
# rest on wires estimated from the routes, and the grid is not analyzed.
set report $::env(REPORTS_DIR)/6_route_check.rpt
drt::check_drc -output_file $report
set channel [open $report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if { $markers > 0 } {
  utl::warn FLW 960 "final_prepare: $markers router markers, parasitics are estimated"
  unset ::env(RCX_RULES)
}
