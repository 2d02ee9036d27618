set corner $::env(REPORT_CORNER)

# INSERTION DELAY
# Latest arrival of the rising edge at each register clock pin, derates
# included, with the registers and the macros apart.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  if { [llength $registers] == 0 } {
    error "clock_report: $clock_name reaches no register"
  }
  set sum 0.0
  foreach arrival $registers {
    set sum [expr { $sum + $arrival }]
  }
  set label ${corner}_${clock_name}
  figure ${label}_registers [llength $registers]
  figure ${label}_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$registers]]
  figure ${label}_latency_mean_ps [format %.1f [expr { $sum / [llength $registers] }]]
  figure ${label}_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$registers]]
  if { [llength $macros] > 0 } {
    figure ${label}_macro_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$macros]]
    figure ${label}_macro_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$macros]]
  }

  # Skew between registers joined by a path
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -clock $clock
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if { [regexp "(-?\\d+\\.\\d+) $check skew" $text -> skew] } {
      figure ${label}_${check}_skew_ps $skew
    }
  }
}
report_clock_latency
