# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while clock nets are routed
# on M5 and above, which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# A point 2 um outside the macro edge nearest to a pin, level with it.
proc beside_pin { iterm } {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set margin [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  if { $x - [$box xMin] < [$box xMax] - $x } {
    return [list [expr { [$box xMin] - $margin }] $y]
  }
  return [list [expr { [$box xMax] + $margin }] $y]
}

# REGISTER-FILE CLOCK GATES
# A gate that drives one macro pin goes beside that pin, so its output net
# stays a few microns long. A level-3 bank gate drives macro i of each of
# the four pairs, so it goes to the middle of its four pins, and the builder
# grows the branch behind it from there. The legalizer then moves each gate
# to the nearest free site.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 } {
    lassign [beside_pin [lindex $loads 0]] x y
  } else {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr { $x + $pin_x / [llength $loads] }]
      set y [expr { $y + $pin_y / [llength $loads] }]
    }
  }
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  incr gates
}
detailed_placement
puts "cts_prepare: $gates register-file clock gates placed beside their macros"

# UNGATED MACRO CLOCK PINS
# Left on the clock net, the macros get a tree of their own from the builder,
# balanced apart from the registers. Their rclk and wclk are taken off it and
# put on a net of their own, driven by a buffer beside the macro whose input
# stays on the clock net. The builder then takes the buffer for an ordinary
# sink and balances the macro against the registers of its clock. Macros hung
# on leaf nets after the tree were up to 90 um from the nearest leaf and 60 ps
# late, since a macro clock pin loads 25 fF. Gated macros are left to their
# gates.
set index 0
set gated 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins {}
  foreach name {rclk wclk} {
    set driver [[[$inst findITerm $name] getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
      lappend pins [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == $name"]
    }
  }
  if { [llength $pins] == 0 } {
    incr gated
    continue
  }
  if { [llength $pins] != 2 } {
    utl::error FLW 950 "cts_prepare: [$inst getName] has one gated clock pin, expected both or neither"
  }

  lassign [beside_pin [$inst findITerm rclk]] x y
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index \
    -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]]
  incr index
}
puts "cts_prepare: $index macros clocked through buffers of their own, $gated through gates"

# PORT BUFFERS
# The scan inputs were stitched after the ports got their buffers, so they
# reach their first flop directly. Every data input that meets anything but
# a lone buffer gets one.
set count 0
foreach port [all_inputs -no_clocks] {
  set net [[sta::sta_to_db_port $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if { [llength $loads] == 1 && [regexp {^(BUF|INV)} [$master getName]] } {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -buffer_name input_port_$count -net_name input_port_net_$count
  incr count
}
puts "cts_prepare: $count input ports buffered"
