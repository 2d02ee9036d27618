# GRID
# x on the site grid from the core's west edge. y on the row grid and also a
# multiple of the M4 pitch (0.048), so that the macros' M4 pins, whose
# centres lie 0.012 above a multiple of 0.048, fall on the M4 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x0 [expr { double([$core xMin]) / $dbu }]
set ::core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
# The notch's inner corner is the one die vertex off the bounding box; the
# core's corner lies one margin further in.
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set ::notch_y [expr { double($y) / $dbu }]
  }
}
set ::site_width 0.054
set ::row_height 0.27
set ::pin_pitch 0.048

proc snap_x { x direction } {
  set sites [expr { ($x - $::core_x0) / $::site_width }]
  set sites [expr { $direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6) }]
  return [expr { $::core_x0 + $sites * $::site_width }]
}

proc snap_y { y direction } {
  set step [expr { $direction eq "up" ? 1 : -1 }]
  set rows [expr { round(($y - $::core_y0) / $::row_height) }]
  while { 1 } {
    set candidate [expr { $::core_y0 + $rows * $::row_height }]
    set units [expr { round($candidate * 1000) }]
    set beyond [expr { $direction eq "up" ? $candidate < $y - 1e-6 : $candidate > $y + 1e-6 }]
    if { !$beyond && $units % round($::pin_pitch * 1000) == 0 } {
      return $candidate
    }
    incr rows $step
  }
}

# QUERIES
# Flat netlists keep the hierarchy in the instance name, with '.' or '/'
# between levels and brackets that may be escaped.
proc macros_named { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if { [regexp "^$pattern\$" $name -> first second] } {
      if { $second eq "" } {
        set second 0
      }
      lappend found [list $first $second $inst]
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $found]]
}

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc place_column { insts x y_start pitch orientation } {
  set y $y_start
  foreach inst $insts {
    place_fixed $inst $x $y $orientation
    set y [expr { $y + $pitch }]
  }
}

# Stacked macros keep the M4 alignment, so their pitch is the macro height
# rounded up to a multiple of 2.16 um.
proc stack_pitch { height } {
  set step 2.16
  return [expr { ceil($height / $step - 1e-6) * $step }]
}

set separator {[./]}
set index {\\?\[([0-9]+)\\?\]}
set level1 [macros_named "u_tree${separator}u_level1${separator}g_ram${index}${separator}u_ram${separator}g_32x46${separator}u_macro"]
set level2 [macros_named "u_tree${separator}u_level2${separator}g_ram${index}${separator}u_ram${separator}g_64x64${separator}u_macro"]
set level3 [macros_named "u_tree${separator}u_level3${separator}g_bank${index}${separator}g_ram${index}${separator}u_ram${separator}g_128x64${separator}u_macro"]
set table [macros_named "u_rank${separator}u_table${separator}g_bank${index}${separator}u_ram${separator}g_128x64${separator}u_macro"]

set expected {level1 7 level2 5 level3 16 table 16}
foreach {group count} $expected {
  if { [llength [set $group]] != $count } {
    utl::error FLW 920 "macros: found [llength [set $group]] $group macros, expected $count"
  }
}
set all_macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr all_macros
  }
}
if { $all_macros != 44 } {
  utl::error FLW 921 "macros: the design holds $all_macros macros, expected 44"
}

proc insts_of { entries } {
  return [lmap entry $entries { lindex $entry 2 }]
}

# PLACEMENT
# Every macro has its pins on its west edge in R0. Columns come in facing
# pairs, MY on the west and R0 on the east of a 16.2 um channel that holds
# their stage's logic; pairs stand back to back.
set channel 16.2
set wide 8.36
set narrow 6.08
set tall 33.6

# Tiers of 33.6 um macros stand 4.32 um apart, so that M2 and M4 wires can
# cross a column between them; over the macros only M6 runs east-west.
set tier_pitch [expr { [stack_pitch $tall] + 4.32 }]
set tier_bottom [snap_y $::core_y0 up]

# LEVEL 3
# Three pairs in the south arm under the notch, from the east edge; the
# fourth pair stands just west of the notch's inner corner. Bank b fills
# pair 3 - b, its first two macros in the west column, the bottom tier first.
set east [expr { $core_x1 }]
set level3_west ""
for { set pair 0 } { $pair < 4 } { incr pair } {
  set bank [expr { 3 - $pair }]
  set bank_insts [insts_of [lsearch -all -inline -index 0 $level3 $bank]]
  set x_r0 [snap_x [expr { $east - $wide }] down]
  set x_my [snap_x [expr { $x_r0 - $channel - $wide }] down]
  place_column [lrange $bank_insts 0 1] $x_my $tier_bottom $tier_pitch MY
  place_column [lrange $bank_insts 2 3] $x_r0 $tier_bottom $tier_pitch R0
  set east $x_my
  set level3_west $x_my
}

# LEVEL 1
# West of the level-3 pair, four macros in the west column and three in the
# east one, top-aligned just under the notch's south edge height.
set pitch1 [stack_pitch 16.8]
set level1_insts [insts_of $level1]
set x_r0 [snap_x [expr { $level3_west - $narrow }] down]
set x_my [snap_x [expr { $x_r0 - $channel - $narrow }] down]
set corner_y [expr { $::notch_y - $::core_y0 }]
set level1_bottom [snap_y [expr { $corner_y - 3 * $pitch1 - 16.8 }] down]
place_column [lrange $level1_insts 0 3] $x_my $level1_bottom $pitch1 MY
place_column [lrange $level1_insts 4 6] $x_r0 [expr { $level1_bottom + $pitch1 }] $pitch1 R0
set level1_west $x_my

# LEVEL 2
# West of level 1, three macros in the west column and two in the east one,
# from the bottom tier up.
set pitch2 [stack_pitch 28.0]
set level2_insts [insts_of $level2]
set x_r0 [snap_x [expr { $level1_west - $wide }] down]
set x_my [snap_x [expr { $x_r0 - $channel - $wide }] down]
place_column [lrange $level2_insts 0 2] $x_my $tier_bottom $pitch2 MY
place_column [lrange $level2_insts 3 4] $x_r0 [expr { $tier_bottom + $pitch2 }] $pitch2 R0

# FLOW TABLE
# Two tiers along the north edge of the west arm, four pairs from the west
# edge, so that the channels open down to the rank unit. Bank b sits in pair
# b / 4, the even banks of a pair in its west column.
set table_top [snap_y [expr { $core_y1 - $tall }] down]
set table_bottom [snap_y [expr { $table_top - $tier_pitch }] down]
set table_insts [insts_of $table]
set west $::core_x0
for { set pair 0 } { $pair < 4 } { incr pair } {
  set banks [lrange $table_insts [expr { 4 * $pair }] [expr { 4 * $pair + 3 }]]
  set x_my [snap_x $west up]
  set x_r0 [snap_x [expr { $x_my + $wide + $channel }] up]
  place_column [list [lindex $banks 0] [lindex $banks 2]] $x_my $table_bottom $tier_pitch MY
  place_column [list [lindex $banks 1] [lindex $banks 3]] $x_r0 $table_bottom $tier_pitch R0
  set west [expr { $x_r0 + $wide }]
}
