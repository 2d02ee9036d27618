source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(FLOW_SCRIPTS)/modes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set touched_nets {}

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 970 "eco: no instance $name in the start database"
  }
  return $inst
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc touch { net } {
  lappend ::touched_nets [$net getName]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc save_step { name } {
  write_db $::results/$name.odb
  puts "eco: saved $name.odb"
}

# START CELLS
# Every instance of the start database, with its master and place, so that
# the report can count what the ECO added, removed, moved and resized.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REFERENCES
# An edit names a frozen object by what it is: a register's pin, a port, the
# next-state net of a register, or a net of the patch.
set new_nets [dict create]

proc resolve { ref } {
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    new {
      set name [lindex $ref 1]
      if { ![dict exists $::new_nets $name] } {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        dict set ::new_nets $name $net
      }
      return [dict get $::new_nets $name]
    }
    pin {
      set iterm [[find_inst [lindex $ref 1]] findITerm [lindex $ref 2]]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        utl::error FLW 971 "eco: [lindex $ref 1]/[lindex $ref 2] drives no net"
      }
      return $net
    }
    kept {
      set pin [expr { [llength $ref] > 2 ? [lindex $ref 2] : "D" }]
      set net [[[find_inst [lindex $ref 1]] findITerm $pin] getNet]
      dict set ::kept_nets [lindex $ref 1] $net
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $ref 1]]
      if { $bterm eq "NULL" } {
        utl::error FLW 972 "eco: no port [lindex $ref 1]"
      }
      set net [$bterm getNet]
      # A port behind an input buffer is read at the buffer's output. One
      # that the start database reads without a buffer (test_mode) is read
      # as it is.
      set loads [$net getITerms]
      set buffer [[lindex $loads 0] getInst]
      if { [llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]] } {
        return [[$buffer findITerm Y] getNet]
      }
      puts "eco: port [lindex $ref 1] has no input buffer and is read at the port"
      return $net
    }
    default {
      utl::error FLW 974 "eco: unknown reference $ref"
    }
  }
}

# EDIT LIST
# Each command of the list only records its edit, and all references are
# resolved before any pin is moved, so a next-state net is read as it was.
set registers {}
set logic {}
set connections {}
set kept_nets [dict create]

proc eco_register { name master output clock data } {
  lappend ::registers [list $name $master $output $clock $data]
}

proc eco_logic { name master pins } {
  lappend ::logic [list $name $master $pins]
}

proc eco_connect { name pin ref } {
  lappend ::connections [list $name $pin $ref]
}

source $::env(ECO_EDITS)

# The start database is routed and filled. Fill goes first, so that the new
# cells find free sites, and the router then follows every edit.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.0
remove_fillers
global_route -start_incremental

set resolved {}
foreach entry $logic {
  lassign $entry name master pins
  set nets {}
  foreach {pin ref} $pins {
    lappend nets $pin [resolve $ref]
  }
  lappend resolved [list $name $master $nets]
}
set resolved_registers {}
foreach entry $registers {
  lassign $entry name master output clock data
  lappend resolved_registers [list $name $master [resolve [list new $output]] $clock [resolve $data]]
}
set resolved_connections {}
foreach entry $connections {
  lassign $entry name pin ref
  lappend resolved_connections [list [find_inst $name] $pin [resolve $ref]]
}

# LOGIC
set new_insts {}
foreach entry $resolved {
  lassign $entry name master nets
  set cell_master [$db findMaster $master]
  if { $cell_master eq "NULL" } {
    utl::error FLW 975 "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master [escaped $name]]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_insts $inst
}

# REGISTERS
# Every new register is the scan twin of the cell that synthesis chose. Its
# clock comes from the nearest leaf of its domain's tree, or, where synthesis
# clocks it from a gate, from the net of that gate that clocks its siblings.
set new_registers {}
foreach entry $resolved_registers {
  lassign $entry name master output clock data
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt] } {
    utl::error FLW 976 "eco: register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"] [escaped $name]]
  [$inst findITerm D] connect $data
  [$inst findITerm QN] connect $output
  touch $data
  touch $output
  lappend new_registers [list $inst $clock]
  lappend new_insts $inst
}

foreach entry $resolved_connections {
  lassign $entry inst pin net
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# FIRST PLACES
# A new cell starts at the mean place of the frozen cells on its nets, and a
# cell that only meets new cells at the mean of those. Legalization follows.
proc frozen_neighbours { inst } {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" } {
        lappend places [center_of $neighbour]
      }
    }
  }
  return $places
}

for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_insts {
    set places [frozen_neighbours $inst]
    if { [llength $places] == 0 } {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr { $x / [llength $places] }] [expr { $y / [llength $places] }]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if { [$inst getPlacementStatus] eq "NONE" } {
    utl::error FLW 977 "eco: [$inst getName] meets no placed cell"
  }
}

# CLOCKS
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return "gate [$inst getName]"
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A leaf net takes no more sinks than the fullest leaf of the start database
# has, for the clock and for scan_en alike, so a new register may go to the
# next leaf where the nearest is full.
proc load_count { net } {
  return [expr { [llength [$net getITerms]] - 1 }]
}

set frozen_flops {}
set leaf_limit [dict create CLK 0 SE 0]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0 } {
    lappend frozen_flops [list $inst [clock_port [[$inst findITerm CLK] getNet]] [center_of $inst]]
    foreach pin {CLK SE} {
      set count [load_count [[$inst findITerm $pin] getNet]]
      if { $count > [dict get $leaf_limit $pin] } {
        dict set leaf_limit $pin $count
      }
    }
  }
}
puts "eco: leaf nets hold at most [dict get $leaf_limit CLK] clock and [dict get $leaf_limit SE] scan enable sinks"

proc nearest_leaf { place want pin } {
  set best ""
  set best_distance 0
  foreach flop $::frozen_flops {
    lassign $flop other source other_place
    if { $source ne $want } {
      continue
    }
    set net [[$other findITerm $pin] getNet]
    if { [load_count $net] >= [dict get $::leaf_limit $pin] } {
      continue
    }
    set d [distance $place $other_place]
    if { $best eq "" || $d < $best_distance } {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

foreach entry $new_registers {
  lassign $entry inst clock
  set want [expr { [lindex $clock 0] eq "port" ? [lindex $clock 1] : "gate [escaped [lindex $clock 1]]" }]
  set place [center_of $inst]
  set clock_net [nearest_leaf $place $want CLK]
  set enable_net [nearest_leaf $place $want SE]
  if { $clock_net eq "" || $enable_net eq "" } {
    utl::error FLW 978 "eco: no leaf of $want has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $enable_net
  touch $clock_net
  touch $enable_net
  puts "eco: [$inst getName] clocked from [$clock_net getName], scan enable from [$enable_net getName]"
}

# SCAN CHAINS
# The chains are traced from the scan inputs. Each new register joins a chain
# that is shortest at that moment, so the chains of a domain still differ by
# at most one flop, at the link of that chain that costs it the least wire.
# A link may pass through buffers and inverter pairs that repair put on shift
# paths, some shared with functional logic. A
# new register joins behind them, on the net that reaches the next SI pin.
proc next_scan_pin { net } {
  set nets [list $net]
  for { set depth 0 } { $depth < 16 && [llength $nets] > 0 } { incr depth } {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SI" || ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A") } {
          return $iterm
        }
        if { $pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

set chains {}
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] ne "NULL" } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while { 1 } {
    set iterm [next_scan_pin $net]
    if { $iterm eq "" } {
      utl::error FLW 979 "eco: chain $index ends after [llength $chain] flops without reaching scan_out"
    }
    if { [[$iterm getMTerm] getName] ne "SI" } {
      break
    }
    lappend chain [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  lappend chains $chain
}
set core_chains [expr { [llength $chains] - 1 }]
puts "eco: [llength $chains] chains traced, lengths [lmap chain $chains { llength $chain }]"

proc link_cost { place chain position } {
  set cost 0
  if { $position > 0 } {
    set cost [distance $place [center_of [lindex $chain [expr { $position - 1 }]]]]
  }
  if { $position < [llength $chain] } {
    incr cost [distance $place [center_of [lindex $chain $position]]]
  }
  if { $position > 0 && $position < [llength $chain] } {
    set cost [expr { $cost - [distance [center_of [lindex $chain [expr { $position - 1 }]]] \
                                        [center_of [lindex $chain $position]]] }]
  }
  return $cost
}

# A chain is a stripe of the die, so a new register often joins one whose
# nearest link lies far from it. A long scan wire then hangs on a buffer
# beside the register at its end, and never on a functional output.
set scan_buffers 0
set far_link [expr { 20 * [$block getDbUnitsPerMicron] }]

proc scan_buffer { net place } {
  set block [ord::get_db_block]
  set name "eco_scan_buffer_$::scan_buffers"
  incr ::scan_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set out [odb::dbNet_create $block "${name}_out"]
  $out setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  touch $net
  touch $out
  return $out
}

proc join_chain { inst chain_index position } {
  set block [ord::get_db_block]
  set chain [lindex $::chains $chain_index]
  if { $position == 0 } {
    set from_net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  } else {
    set from_net [[[lindex $chain [expr { $position - 1 }]] findITerm QN] getNet]
  }
  set sink [next_scan_pin $from_net]
  set in_net [$sink getNet]
  set out_net [[$inst findITerm QN] getNet]
  set place [center_of $inst]
  set driver [driver_of $in_net]
  if { $driver ne "" && [distance $place [center_of [$driver getInst]]] > $::far_link } {
    set in_net [scan_buffer $in_net [[$driver getInst] getLocation]]
  }
  if { [distance $place [center_of [$sink getInst]]] > $::far_link } {
    set out_net [scan_buffer $out_net [$inst getLocation]]
  }
  $sink disconnect
  $sink connect $out_net
  [$inst findITerm SI] connect $in_net
  touch $in_net
  touch $out_net
  lset ::chains $chain_index [linsert $chain $position $inst]
}

foreach entry $new_registers {
  lassign $entry inst clock
  set source [clock_port [[$inst findITerm CLK] getNet]]
  if { $source eq "fabric_clk" || [string match "gate u_regs*" $source] } {
    set candidates [list $core_chains]
  } else {
    set candidates {}
    set shortest ""
    for { set i 0 } { $i < $core_chains } { incr i } {
      set length [llength [lindex $chains $i]]
      if { $shortest eq "" || $length < $shortest } {
        set shortest $length
        set candidates [list $i]
      } elseif { $length == $shortest } {
        lappend candidates $i
      }
    }
  }
  set place [center_of $inst]
  set best ""
  foreach i $candidates {
    set chain [lindex $chains $i]
    for { set position 0 } { $position <= [llength $chain] } { incr position } {
      set cost [link_cost $place $chain $position]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $i $position]
      }
    }
  }
  lassign $best cost chain_index position
  join_chain $inst $chain_index $position
  puts "eco: [$inst getName] joins chain $chain_index at link $position"
}
puts "eco: chain lengths [lmap chain $chains { llength $chain }]"

global_connect
save_step eco_1_edit

# SPARE CELLS
# Where the release asks for them, placed beside the edit and legalized with
# it.
if { [info exists ::env(ECO_SPARES)] } {
  source $::env(ECO_SPARES)
  global_connect
  save_step eco_1_spares
}

# LEGALIZATION
# Frozen cells are locked, so only the new ones move.
set frozen_status [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 } {
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $frozen_status [$inst getName]] } {
    $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
  }
}
check_placement -verbose
save_step eco_2_place

# ROUTING
# The wires of every net whose pins changed are taken off, and global and
# detailed routing run incrementally on them.
proc destroy_wires { names } {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets taken off"
}

proc cell_nets { insts } {
  set names {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  return $names
}

set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $option $::env($variable)
  }
}

destroy_wires [concat $touched_nets [cell_nets $new_insts]]
global_route -end_incremental
detailed_route {*}$route_args
save_step eco_3_route

# REPAIR
# On the extraction of the edited route, in both modes at both corners. Only
# paths through the edit can fail, since every other path met at the start.
proc read_extraction { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
}

proc changed_cells { start } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $start $name] } {
      lappend changed $inst
    } elseif { [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      lappend changed $inst
    }
  }
  return $changed
}

read_extraction $results/eco_3_route.spef
report_worst_slack -max
report_worst_slack -min

# The repair runs only where a path fails setup, or hold within the ECO's
# hold margin. Every hold path of the start database has more slack than
# that margin, so only paths through the edit are repaired.
set_dont_use $::env(DONT_USE_CELLS)
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set hold_margin $::env(ECO_HOLD_MARGIN)
global_route -start_incremental
repair_design
if { [sta::worst_slack_cmd max] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin } {
  repair_timing -setup_margin 0 -hold_margin $hold_margin
}

foreach inst [$block getInsts] {
  if { [dict exists $frozen_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $frozen_status [$inst getName]] } {
    $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
  }
}
check_placement -verbose
set repaired [changed_cells $before_repair]
puts "eco: repair added or changed [llength $repaired] cells"
destroy_wires [cell_nets $repaired]
global_route -end_incremental
detailed_route {*}$route_args
save_step eco_4_repair

# FILL AND RESULT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
read_extraction $results/eco_5_final.spef
report_worst_slack -max
report_worst_slack -min
check_antennas

# CHANGE REPORT
# Fill and decap (FILLER_*) are counted apart: they are taken out and placed
# again around the edit.
set changes [open $reports/eco_changes.txt w]
set counts [dict create added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0 fill_moved 0]
proc is_fill { name } {
  return [string match FILLER_* $name]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $start_cells $name] } {
    dict incr counts [expr { [is_fill $name] ? "fill_added" : "added" }]
    if { ![is_fill $name] } {
      puts $changes "added $name $master"
    }
  } else {
    lassign [dict get $start_cells $name] start_master location
    if { [is_fill $name] } {
      if { $master ne $start_master || $location ne [$inst getLocation] } {
        dict incr counts fill_moved
      }
      continue
    }
    if { $master ne $start_master } {
      dict incr counts resized
      puts $changes "resized $name $start_master $master"
    }
    if { $location ne [$inst getLocation] } {
      dict incr counts moved
      puts $changes "moved $name $location [$inst getLocation]"
    }
  }
}
dict for {name entry} $start_cells {
  if { [$block findInst $name] eq "NULL" } {
    dict incr counts [expr { [is_fill $name] ? "fill_removed" : "removed" }]
    if { ![is_fill $name] } {
      puts $changes "removed $name [lindex $entry 0]"
    }
  }
}
close $changes
puts "eco: cells [join [lmap {key value} $counts { list $key $value }] {, }]"
write_db $results/5_route.odb
file copy -force $results/eco_0_start.sdc $results/5_route.sdc
