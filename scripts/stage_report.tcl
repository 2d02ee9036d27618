set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set results $::env(RESULTS_DIR)
set prefix [expr { $mode eq "func" ? $corner : "${mode}_$corner" }]

proc figure { name value } {
  puts [format "figure %-28s %s" $name $value]
}

proc ps { seconds } {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# DESIGN
# One mode and corner a session, as sign-off times them. The stage's own SDC
# can't serve the fast corner, since its driving cells name the slow library.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc [expr { $mode eq "func" ? $::env(CLOCKED_SDC_FILE) : $::env(SHIFT_SDC_FILE) }]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  extraction {
    # A route with shorts may refuse extraction. Its figures then rest on
    # wires estimated from the placement.
    # The timer sees no wires of an extraction until it is read back as SPEF.
    set spef $::env(REPORTS_DIR)/${stage}_${mode}_${corner}.spef
    if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
      puts "stage_report: no extraction ($message)"
      estimate_parasitics -placement
      figure ${prefix}_parasitics estimated
    } else {
      write_spef $spef
      read_spef $spef
      file delete $spef
      figure ${prefix}_parasitics extracted
    }
  }
  spef {
    read_spef $results/$::env(DESIGN_NAME)_$corner.spef
    figure ${prefix}_parasitics [expr { [file exists $results/6_final.spef] ? "extracted" : "estimated" }]
  }
  default {
    error "stage_report: unknown parasitics $::env(REPORT_PARASITICS)"
  }
}

# TIMING
figure "${prefix}_setup_wns_ps" [ps [sta::worst_slack_cmd max]]
figure "${prefix}_setup_tns_ps" [ps [sta::total_negative_slack_cmd max]]
figure "${prefix}_hold_wns_ps" [ps [sta::worst_slack_cmd min]]
figure "${prefix}_hold_tns_ps" [ps [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCKS AND LAYOUT
# In the functional mode, the layout with the first corner only.
if { $mode eq "func" } {
  set scripts [file dirname [info script]]
  source [file join $scripts clock_report.tcl]
  if { $corner eq [lindex $::env(CORNERS) 0] } {
    source [file join $scripts layout_report.tcl]
  }
}
