source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_power_grid.rpt w]
set failed 0

# UPPER LAYERS
# The platform gives M8 and M9 no resistance, which stops the analysis.
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# REGISTER FILES
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# The check's own test: with PNR_GRID_FAULT set, one register file's VDD pin
# is taken off the net, which the check must catch.
if { [info exists ::env(PNR_GRID_FAULT)] && $::env(PNR_GRID_FAULT) } {
  [[lindex $macros 0] findITerm VDD] disconnect
  puts $report "NOTE fault: VDD pin of [[lindex $macros 0] getName] taken off the net"
}

# LOADS
# Every register file at its Liberty power, which is almost all clock pin
# energy at the SDC's period, plus the specification's 2.0 mW, as the
# sign-off charges it (about 8 mW each). The cells at their power with the
# tool's default activity, an estimate until the workload's activity is read.
set macro_extra 2.0e-3
set macro_total 0.0
foreach inst $macros {
  set liberty_power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  set macro_power [expr { $liberty_power + $macro_extra }]
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  set macro_total [expr { $macro_total + $macro_power }]
}
puts $report [format "NOTE load: %d register files, %.1f mW in all, %.2f mW each on average" \
  [llength $macros] [expr { $macro_total * 1000 }] [expr { $macro_total * 1000 / max(1, [llength $macros]) }]]

# ANALYSIS
# The parent feeds every M9 strap, so the sources lie along the straps.
# Each rail may drop 2% of 0.7 V.
set limit 0.014
foreach {net_name volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if { [catch { check_power_grid -net $net_name \
                  -error_file $::env(REPORTS_DIR)/3_power_grid_$net_name.rpt } message] } {
    puts $report "FAIL $net_name connection: $message"
    set failed 1
    continue
  }
  set voltage_file $::env(REPORTS_DIR)/3_power_grid_$net_name.csv
  analyze_power_grid -net $net_name -source_type STRAPS -voltage_file $voltage_file

  # Worst drop over all pins, and the register files' pins that reach the net.
  set worst 0.0
  set worst_at ""
  set worst_macro 0.0
  set reached {}
  set handle [open $voltage_file]
  gets $handle
  while { [gets $handle line] >= 0 } {
    lassign [split $line ,] instance terminal layer x y voltage
    set instance [string map {\\ ""} $instance]
    set drop [expr { abs($voltage - $volts) }]
    if { $drop > $worst } {
      set worst $drop
      set worst_at "$instance ($x, $y)"
    }
    dict set reached $instance 1
    if { [string match *u_macro $instance] } {
      set worst_macro [expr { max($worst_macro, $drop) }]
    }
  }
  close $handle

  set unreached {}
  foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set iterm [$inst findITerm $net_name]
    if { ![dict exists $reached $name] || [$iterm getNet] eq "NULL" } {
      lappend unreached $name
    }
  }
  if { [llength $unreached] > 0 } {
    puts $report "FAIL $net_name macros: [llength $unreached] of [llength $macros] not on the grid, such as [lindex $unreached 0]"
    set failed 1
  } else {
    puts $report "PASS $net_name macros: all [llength $macros] on the grid"
  }
  set verdict [expr { $worst <= $limit ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  puts $report [format "%s %s drop: worst %.1f mV at %s, %.1f mV at a register file, limit %.1f mV" \
    $verdict $net_name [expr { $worst * 1000 }] $worst_at [expr { $worst_macro * 1000 }] \
    [expr { $limit * 1000 }]]
}

puts $report "POWER GRID [expr { $failed ? "FAIL" : "PASS" }]"
close $report
