# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while clock nets are routed
# on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Left on the clock net, the macros get a tree of their own from the builder,
# balanced apart from the registers. Their rclk and wclk are taken off it and
# put on a net of their own, driven by a buffer beside the macro whose input
# stays on the clock net. The builder then takes the buffer for an ordinary
# sink and balances the macro against the registers of its clock. Macros hung
# on leaf nets after the tree were up to 90 um from the nearest leaf and 60 ps
# late, since a macro clock pin loads 25 fF.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set index 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name =~ *clk"]
  if { [llength $pins] != 2 } {
    utl::error FLW 950 "cts_prepare: [$inst getName] has [llength $pins] clock pins, expected rclk and wclk"
  }

  lassign [[$inst findITerm rclk] getAvgXY] found x y
  set box [$inst getBBox]
  set x [expr { $x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu }]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index \
    -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]]
  incr index
}
puts "cts_prepare: $index macros clocked through buffers of their own"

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
