# SPARE PLAN
# Clusters cover the placed logic within the reach, chosen greedily from the
# logic's own places, and every unit then gets at least one. The plan counts
# cells by bins and keeps a margin under the reach for the bin's size and for
# legalization, and every logic cell is then checked against the plan.
set dbu [$block getDbUnitsPerMicron]
set spare_reach [expr { $::env(ECO_SPARE_REACH) * $dbu }]
set bin_size [expr { 4 * $dbu }]
set plan_reach [expr { $spare_reach - 3 * $dbu }]
set check_reach [expr { $spare_reach - 2 * $dbu }]

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] eq "CORE" && ![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]] }]
}

proc euclid { a b } {
  return [expr { hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) }]
}

set logic_places {}
set bins [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "NONE" || ![is_logic $inst] } {
    continue
  }
  set place [center_of $inst]
  lappend logic_places $place
  set key "[expr { [lindex $place 0] / $bin_size }],[expr { [lindex $place 1] / $bin_size }]"
  dict lappend bins $key $place
}
puts "eco: spares cover [llength $logic_places] logic cells in [dict size $bins] bins"

# Each bin is counted at its centroid, and a cluster stands on the logic
# cell nearest to a bin's centroid, so it starts in a row.
set bin_weight [dict create]
set bin_centre [dict create]
set bin_anchor [dict create]
dict for {key places} $bins {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set centre [list [expr { $x / [llength $places] }] [expr { $y / [llength $places] }]]
  set anchor [lindex $places 0]
  foreach place $places {
    if { [euclid $place $centre] < [euclid $anchor $centre] } {
      set anchor $place
    }
  }
  dict set bin_weight $key [llength $places]
  dict set bin_centre $key $centre
  dict set bin_anchor $key $anchor
}

set span [expr { int(ceil(double($plan_reach) / $bin_size)) + 1 }]
proc bins_within { key } {
  lassign [split $key ,] i j
  set anchor [dict get $::bin_anchor $key]
  set found {}
  for { set di -$::span } { $di <= $::span } { incr di } {
    for { set dj -$::span } { $dj <= $::span } { incr dj } {
      set other "[expr { $i + $di }],[expr { $j + $dj }]"
      if { [dict exists $::bin_centre $other] && [euclid $anchor [dict get $::bin_centre $other]] <= $::plan_reach } {
        lappend found $other
      }
    }
  }
  return $found
}

proc gain { key } {
  set total 0
  foreach other [dict get $::reached $key] {
    if { [dict exists $::uncovered $other] } {
      incr total [dict get $::bin_weight $other]
    }
  }
  return $total
}

# Lazy greedy cover: a candidate's gain only falls as others are chosen.
set reached [dict create]
set uncovered [dict create]
set gains {}
foreach key [dict keys $bin_centre] {
  dict set reached $key [bins_within $key]
  dict set uncovered $key 1
}
foreach key [dict keys $bin_centre] {
  lappend gains [list [gain $key] $key]
}
set gains [lsort -integer -decreasing -index 0 $gains]
set cluster_places {}
while { [dict size $uncovered] > 0 } {
  set top [lindex $gains 0]
  set gains [lrange $gains 1 end]
  set fresh [gain [lindex $top 1]]
  if { [llength $gains] > 0 && $fresh < [lindex $gains 0 0] } {
    set index [lsearch -integer -decreasing -bisect -index 0 $gains $fresh]
    set gains [linsert $gains [expr { $index + 1 }] [list $fresh [lindex $top 1]]]
    continue
  }
  lappend cluster_places [dict get $bin_anchor [lindex $top 1]]
  foreach other [dict get $reached [lindex $top 1]] {
    dict unset uncovered $other
  }
}

# Any logic cell beyond the check's reach gets a cluster of its own bin.
proc worst_reach { places } {
  set worst 0
  set worst_place ""
  foreach place $::logic_places {
    set nearest ""
    foreach cluster $places {
      set d [euclid $place $cluster]
      if { $nearest eq "" || $d < $nearest } {
        set nearest $d
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_place $place
    }
  }
  return [list $worst $worst_place]
}

while { 1 } {
  lassign [worst_reach $cluster_places] worst worst_place
  if { $worst <= $check_reach } {
    break
  }
  set key "[expr { [lindex $worst_place 0] / $bin_size }],[expr { [lindex $worst_place 1] / $bin_size }]"
  lappend cluster_places [dict get $bin_anchor $key]
  puts "eco: spares add a cluster for a cell [format %.1f [expr { double($worst) / $dbu }]] um from the others"
}
puts "eco: spares plan [llength $cluster_places] clusters by reach, worst planned reach [format %.1f [expr { double($worst) / $dbu }]] um"

# UNITS
# A cluster belongs to the unit of the named cell nearest to it. The refill
# select keeps no register, so its cells are the drivers of the refill
# muxes in front of the refilled slots of levels 1 and 2.
set unit_patterns {
  enqueue   {u_enqueue.*}
  arbiter   {u_arbiter.* u_tree.u_root.*}
  level1    {u_tree.u_level1.*}
  level2    {u_tree.u_level2.*}
  level3    {u_tree.u_level3.*}
  refill    {}
  dequeue   {u_dequeue.*}
  rank      {u_rank.*}
  access    {u_core_access.*}
  regs      {u_regs.*}
  crossings {u_request_sync.* u_acknowledge_sync.* u_core_state_sync.* u_core_reset.* u_fabric_reset.*}
}
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "NONE" || ![is_logic $inst] } {
    continue
  }
  set name [$inst getName]
  dict for {unit patterns} $unit_patterns {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        dict lappend unit_cells $unit $inst
      }
    }
  }
  if { [regexp {^u_tree\.u_level[12]\.refilled_slot} $name] } {
    set mux [driver_of [[$inst findITerm D] getNet]]
    if { $mux eq "" } {
      continue
    }
    foreach iterm [[$mux getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set driver [driver_of [$iterm getNet]]
        if { $driver ne "" && [is_logic [$driver getInst]] && ![string match u_* [[$driver getInst] getName]] } {
          dict lappend unit_cells refill [$driver getInst]
        }
      }
    }
  }
}
dict for {unit patterns} $unit_patterns {
  if { ![dict exists $unit_cells $unit] } {
    utl::error FLW 980 "eco: no placed cell of unit $unit"
  }
  dict set unit_cells $unit [lsort -unique [dict get $unit_cells $unit]]
}

proc unit_at { place } {
  set best ""
  set best_distance 0
  dict for {unit cells} $::unit_cells {
    foreach inst $cells {
      set d [euclid $place [center_of $inst]]
      if { $best eq "" || $d < $best_distance } {
        set best $unit
        set best_distance $d
      }
    }
  }
  return $best
}

set clusters {}
foreach place $cluster_places {
  lappend clusters [list [unit_at $place] $place]
}

# A unit without a cluster gets one on its cell nearest to its centroid.
dict for {unit patterns} $unit_patterns {
  if { [lsearch -exact -index 0 $clusters $unit] >= 0 } {
    continue
  }
  set places [lmap inst [dict get $unit_cells $unit] { center_of $inst }]
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set centre [list [expr { $x / [llength $places] }] [expr { $y / [llength $places] }]]
  set anchor [lindex $places 0]
  foreach place $places {
    if { [euclid $place $centre] < [euclid $anchor $centre] } {
      set anchor $place
    }
  }
  lappend clusters [list $unit $anchor]
  puts "eco: spares add a cluster for unit $unit"
}

set index 0
foreach cluster $clusters {
  lassign $cluster unit centre
  puts "eco: spare cluster $index $unit at [format %.1f [expr { double([lindex $centre 0]) / $dbu }]] [format %.1f [expr { double([lindex $centre 1]) / $dbu }]]"
  incr index
}

# CLUSTERS
# Ten logic cells on one tie, and on every other cluster a scan flop and an
# XOR2 as well. Every input is tied low and every output is left open. A
# spare flop is clocked from the nearest leaf of its unit's tree that has
# room, so that its tied pins are timed, and it is in no chain.
set cluster_cells {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
  aoi22 AOI22x1 oai22 OAI22x1 buf BUFx2
}
set flop_cells { flop SDFHx1 xor2 XOR2x1 }
set spare_insts {}
set spare_count [dict create]

proc spare_cell { name master place } {
  set cell_master [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
  if { $cell_master eq "NULL" } {
    utl::error FLW 981 "eco: no master ${master}_ASAP7_75t_L"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  lappend ::spare_insts $inst
  dict incr ::spare_count $master
  return $inst
}

set index 0
foreach cluster $clusters {
  lassign $cluster unit centre
  set prefix "spare_${unit}_${index}"
  set place [list [expr { [lindex $centre 0] - 1 * $dbu }] [expr { [lindex $centre 1] }]]
  set tie [spare_cell ${prefix}_tielo TIELOx1 $place]
  set low [odb::dbNet_create $block ${prefix}_low]
  $low setSigType SIGNAL
  [$tie findITerm L] connect $low
  touch $low
  set cells $cluster_cells
  if { $index % 2 == 0 } {
    set cells [concat $cells $flop_cells]
  }
  foreach {role master} $cells {
    set inst [spare_cell ${prefix}_$role $master $place]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK" } {
        continue
      }
      $iterm connect $low
    }
    if { $role eq "flop" } {
      set tree [expr { $unit eq "regs" ? "fabric_clk" : "core_clk" }]
      set clock_net [nearest_leaf [center_of $inst] $tree CLK]
      if { $clock_net eq "" } {
        utl::error FLW 982 "eco: no leaf of $tree has room for $prefix"
      }
      [$inst findITerm CLK] connect $clock_net
      touch $clock_net
      puts "eco: ${prefix}_flop clocked from [$clock_net getName]"
    }
  }
  incr index
}

# OPPOSITE REVISION TIES
# Beside each tie of the metal revision, one of the other value with its
# output open, so that a metal-only change flips the bit by one short wire.
# The ties are the edit's own cells on an ECO and the start's on a new layout.
set revision_ties {}
foreach inst [$block getInsts] {
  if { [string match *u_revision* [$inst getName]] && [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]] } {
    lappend revision_ties $inst
  }
}
if { [llength $revision_ties] != 4 } {
  utl::error FLW 983 "eco: [llength $revision_ties] ties of the metal revision found, 4 expected"
}
foreach inst $revision_ties {
  if { ![regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> bit] } {
    utl::error FLW 984 "eco: no bit index in [$inst getName]"
  }
  set opposite [expr { [string match TIELO* [[$inst getMaster] getName]] ? "TIEHIx1" : "TIELOx1" }]
  set role [expr { $opposite eq "TIEHIx1" ? "tiehi" : "tielo" }]
  spare_cell spare_revision_${bit}_$role $opposite [$inst getLocation]
}

# Repair must leave the spares as they are.
set_dont_touch [get_cells spare_*]
puts "eco: spares [llength $clusters] clusters, [llength $spare_insts] cells:\
  [join [lmap {master count} $spare_count { list $master $count }] {, }]"

# A spare flop's tied pins must be timed like every other endpoint. The
# unused bits of the AHB-Lite write data stay unconstrained as before.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
puts "eco: check_setup [string trim [lindex [split $unconstrained \n] 0]]"
foreach line [split $unconstrained \n] {
  if { [string match *spare_* $line] } {
    puts "eco: check_setup lists $line"
  }
}
