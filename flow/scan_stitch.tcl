# CHAINS
# Chains 0 to 15 take the core_clk flops, chain 16 the fabric_clk flops.
set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 16

# QUERIES
proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Follows a clock net back through buffers, inverters and clock gates to
# its port.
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
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY DOMAIN
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [center_of $inst] x y
  switch $port {
    core_clk { lappend core_flops [list $x $y $inst] }
    fabric_clk { lappend fabric_flops [list $x $y $inst] }
    default {
      utl::error FLW 940 "scan_stitch: [$inst getName] is clocked by neither core_clk nor fabric_clk"
    }
  }
}
if { [llength $core_flops] < $core_chains || [llength $fabric_flops] == 0 } {
  utl::error FLW 941 "scan_stitch: [llength $core_flops] core and [llength $fabric_flops] fabric flops"
}

# ORDER
# The flops are cut by x into stripes of equal count, one a chain. Each
# chain runs north through the west half of its stripe and back south
# through the east half, so that it starts and ends near the south edge,
# where the scan ports are.
proc loop_order { flops } {
  set flops [lsort -integer -index 0 $flops]
  set half [expr { [llength $flops] / 2 }]
  set north [lsort -integer -increasing -index 1 [lrange $flops 0 [expr { $half - 1 }]]]
  set south [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [lmap flop [concat $north $south] { lindex $flop 2 }]
}

proc stripes { flops count } {
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set result {}
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { $i * $total / $count }]
    set last [expr { ($i + 1) * $total / $count - 1 }]
    lappend result [loop_order [lrange $flops $first $last]]
  }
  return $result
}

set chains [stripes $core_flops $core_chains]
lappend chains [loop_order $fabric_flops]

# A chain must not end on a synchronizer's first stage, whose output would
# then leave the block unsynchronized. Such a flop trades places with the
# one before it.
for { set i 0 } { $i < [llength $chains] } { incr i } {
  set chain [lindex $chains $i]
  if { [regexp {first_stage} [plain_name [lindex $chain end]]] } {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    lset chains $i $chain
  }
}

# STITCHING
# SDFH has only QN, so every stage of a chain inverts.
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # The scan output was tied low in the netlist. Its driver is taken off and
  # a buffer next to the last flop drives the port.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set old_driver [driver_of $port_net]
  if { $old_driver ne "" } {
    $old_driver disconnect
  }
  set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $port_net
  lassign [center_of [lindex $chain end]] x y
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $index holds [llength $chain] flops"
  incr index
}

# Tie cells and buffers that drove only the scan outputs now drive nothing.
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] } {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
        set out [$iterm getNet]
        if { [llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0 } {
          set used 1
        }
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# SCAN ENABLE TREE
# Every scan flop's SE hangs on a two-level buffer tree from scan_en: a
# BUFx4 for each group of up to 24 flops within a 12 um tile, and a BUFx8
# for each group of up to 16 of those within a 48 um tile. The clock gates'
# test enables stay on the port. The tree's buffers are kept from timing
# repair, which removes buffers for area on paths that meet and once left a
# trunk buffer driving 39 enables (run r11); hold buffers may still go on
# the nets.
proc group_by_tile { items tile limit } {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr { int($x / $tile) }]
    set row [expr { int($y / $tile) }]
    lappend keyed [list [expr { $row * 100000 + $column }] $x $item]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set groups {}
  set current {}
  set current_key ""
  foreach entry $keyed {
    lassign $entry key x item
    if { $key ne $current_key || [llength $current] == $limit } {
      if { [llength $current] > 0 } {
        lappend groups $current
      }
      set current {}
      set current_key $key
    }
    lappend current $item
  }
  if { [llength $current] > 0 } {
    lappend groups $current
  }
  return $groups
}

proc drive_groups { groups master prefix } {
  set block [ord::get_db_block]
  set drivers {}
  set number 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set net [odb::dbNet_create $block "${prefix}_$number"]
    foreach item $group {
      lassign $item x y iterm
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      $iterm connect $net
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    set inst [odb::dbInst_create $block $master "${prefix}_buffer_$number"]
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend drivers [list $x $y [$inst findITerm A]]
    incr number
  }
  return $drivers
}

set enables {}
foreach chain $chains {
  foreach inst $chain {
    lassign [center_of $inst] x y
    lappend enables [list $x $y [$inst findITerm SE]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set leaves [drive_groups [group_by_tile $enables [expr { 12 * $dbu }] 24] \
  [$db findMaster BUFx4_ASAP7_75t_L] scan_en_leaf]
set trunks [drive_groups [group_by_tile $leaves [expr { 48 * $dbu }] 16] \
  [$db findMaster BUFx8_ASAP7_75t_L] scan_en_trunk]
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach trunk $trunks {
  [lindex $trunk 2] connect $scan_en_net
}
foreach buffer [concat $leaves $trunks] {
  [[lindex $buffer 2] getInst] setDoNotTouch 1
}
puts "scan_stitch: scan_en drives [llength $trunks] trunk and [llength $leaves] leaf buffers"

global_connect
