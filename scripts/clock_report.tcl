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

# GATED MACRO CLOCKS
# Each macro clock pin behind a register-file gate, against the registers of
# its worst paths: the launching register of the worst path into the macro
# and the capturing register of the worst path out of it. A gate adds its
# delay between the tree and the pin, and the tree must start the gate that
# much earlier, so the two latencies should stay within the skew of the
# ungated tree.
proc clock_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# The gate behind a macro clock pin, through the buffers of its branch, or
# an empty string for a pin on the ungated tree.
proc driving_gate { iterm } {
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return $inst
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

# The clock pin of the register or macro that a path starts from.
proc launch_clock_pin { pin } {
  set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK || name == rclk"]
  if { [llength $clock_pins] != 1 } {
    error "clock_report: no single clock pin beside [get_full_name $pin]"
  }
  return [lindex $clock_pins 0]
}

proc worst_path { direction pins check } {
  set ends [find_timing_paths -$direction $pins -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return {}
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if { [get_property $end slack] < [get_property $worst slack] } {
      set worst $end
    }
  }
  return $worst
}

set gated 0
set offsets {}
set worst_slack(max) {}
set worst_slack(min) {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [driving_gate [$inst findITerm rclk]] eq "" } {
    continue
  }
  incr gated
  set sta_inst [sta::db_inst_to_sta $inst]
  set latency(rclk) [clock_arrival [get_pins -of_objects $sta_inst -filter "name == rclk"]]
  set latency(wclk) [clock_arrival [get_pins -of_objects $sta_inst -filter "name == wclk"]]
  set inputs [get_pins -of_objects $sta_inst -filter "direction == input && name !~ *clk"]
  set outputs [get_pins -of_objects $sta_inst -filter "direction == output"]

  set line [format "gated %-58s rclk %6.1f wclk %6.1f" $name $latency(rclk) $latency(wclk)]
  foreach check {max min} {
    set into [worst_path to $inputs $check]
    set from [worst_path from [get_pins -of_objects $sta_inst -filter "name == rclk"] $check]
    foreach label {into from} {
      set end [set $label]
      if { $end eq "" } {
        append line [format "  %s %s: none" $check $label]
        continue
      }
      if { $label eq "into" } {
        set startpoint [get_property $end startpoint]
        if { [llength [get_ports -quiet [get_full_name $startpoint]]] > 0 } {
          append line [format "  %s %s: port %s slack %6.1f" $check $label [get_full_name $startpoint] \
            [get_property $end slack]]
          lappend worst_slack($check) [get_property $end slack]
          continue
        }
        set other [clock_arrival [launch_clock_pin $startpoint]]
        set port [lindex [split [get_full_name [get_property $end endpoint]] /] end]
        set own [expr { [string match w* $port] ? $latency(wclk) : $latency(rclk) }]
      } else {
        set endpoint [get_property $end endpoint]
        if { [llength [get_ports -quiet [get_full_name $endpoint]]] > 0 } {
          append line [format "  %s %s: port %s slack %6.1f" $check $label [get_full_name $endpoint] \
            [get_property $end slack]]
          lappend worst_slack($check) [get_property $end slack]
          continue
        }
        set other [clock_arrival [launch_clock_pin $endpoint]]
        set own $latency(rclk)
      }
      set slack [get_property $end slack]
      lappend offsets [expr { $own - $other }]
      lappend worst_slack($check) $slack
      append line [format "  %s %s: clock %6.1f slack %6.1f" $check $label $other $slack]
    }
  }
  puts $line
}
if { $gated > 0 } {
  figure ${corner}_gated_macros $gated
  figure ${corner}_gated_offset_min_ps [format %.1f [tcl::mathfunc::min {*}$offsets]]
  figure ${corner}_gated_offset_max_ps [format %.1f [tcl::mathfunc::max {*}$offsets]]
  figure ${corner}_gated_setup_slack_ps [format %.1f [tcl::mathfunc::min {*}$worst_slack(max)]]
  figure ${corner}_gated_hold_slack_ps [format %.1f [tcl::mathfunc::min {*}$worst_slack(min)]]
}
