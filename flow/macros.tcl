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
set ::site_width 0.054
set ::row_height 0.27
set ::pin_pitch 0.048

# The notch's inner corner is the one die vertex off the bounding box; the
# core's corner lies one margin further in.
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set notch_x [expr { double($x) / $dbu - $::core_x0 }]
  }
}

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

# Stacked macros keep the M4 alignment, so each one takes its height rounded
# up to a multiple of 2.16 um.
proc stack_pitch { height } {
  set step 2.16
  return [expr { ceil($height / $step - 1e-6) * $step }]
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

proc insts_of { entries } {
  return [lmap entry $entries { lindex $entry 2 }]
}

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# A column stands on x (its west edge) and y (its lowest macro). Its macros
# share the back edge, the east edge in R0 and the west edge in MY, so that
# no sliver of rows is left between two columns standing back to back.
proc place_column { insts x y orientation } {
  set width 0
  foreach inst $insts {
    set width [expr { max($width, [lindex [size_of $inst] 0]) }]
  }
  foreach inst $insts {
    lassign [size_of $inst] macro_width macro_height
    set macro_x $x
    if { $orientation eq "R0" } {
      set macro_x [snap_x [expr { $x + $width - $macro_width }] down]
    }
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr { $y + [stack_pitch $macro_height] }]
  }
  return [expr { $x + $width }]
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

set level1 [insts_of $level1]
set level2 [insts_of $level2]
set table [insts_of $table]

# Level 3 is grouped by macro index: macro i of every bank holds the same
# 64 bits of the leaf word, so its write data and the first stage of its
# read mux stay within one pair.
proc level3_index { entries index } {
  set found {}
  foreach entry [lsort -integer -index 0 $entries] {
    if { [lindex $entry 1] == $index } {
      lappend found [lindex $entry 2]
    }
  }
  return $found
}

# PLACEMENT
# Every macro has its pins on its west edge in R0. Columns come in facing
# pairs, MY on the west and R0 on the east of a channel that holds the logic
# they serve, and pairs stand back to back. The tap cells also serve as end
# caps, so the rows of the narrower channels still get a tap at each end.
# Over the macros only M5 to M7 are free, and M6 alone runs east-west, so a
# column is a wall for horizontal wires: logic that talks a lot stays on one
# side of it.
set wide 8.36
set narrow 6.08
set table_channel 8.64
set level1_channel 36.18
set level2_channel 34.02
set tall_pitch [stack_pitch 33.6]

# Columns that stand back to back keep the M1 to M3 spacing between their
# obstructions, which cover the whole macro. The next site out leaves 0.064
# um; at 0.01 um every such pair was a spacing marker on each layer.
set macro_gap 0.018

# NORTH BAND
# Two tiers along the north edge of the west arm. The flow table fills four
# pairs from the west edge, with bank b in pair b / 4 and the even banks of
# a pair in its west column, and the rank unit sits under it. Level-3 macros
# 3 stand as one pair against the notch, their channel open down to the
# inner corner.
set north_top [snap_y [expr { $core_y1 - 33.6 }] down]
set north_bottom [expr { $north_top - $tall_pitch }]
set west $::core_x0
set gap 0
for { set pair 0 } { $pair < 4 } { incr pair } {
  set banks [lrange $table [expr { 4 * $pair }] [expr { 4 * $pair + 3 }]]
  set x_my [snap_x [expr { $west + $gap }] up]
  set gap $macro_gap
  set x_r0 [snap_x [expr { $x_my + $wide + $table_channel }] up]
  place_column [list [lindex $banks 0] [lindex $banks 2]] $x_my $north_bottom MY
  set west [place_column [list [lindex $banks 1] [lindex $banks 3]] $x_r0 $north_bottom R0]

  # The placer filled these channels with rank-unit logic, whose wires to
  # the next channel then overflowed M6 over the macros. A soft blockage
  # keeps global placement out of them above the lower tier's read-data
  # pins; hold buffers and repair may still use the rows.
  create_blockage -soft -region [list [expr { $x_my + $wide }] [expr { $north_bottom + 9.6 }] \
    $x_r0 $core_y1]
}

# The pair against the notch takes what the band leaves as its channel, at
# least a flow-table channel.
set x_r0 [snap_x [expr { $notch_x - $wide }] down]
set x_my [snap_x [expr { $west + $macro_gap }] up]
set north_channel [expr { $x_r0 - $x_my - $wide }]
if { $north_channel < $table_channel - 1e-6 } {
  utl::error FLW 922 "macros: the north band is [format %.2f [expr { $table_channel - $north_channel }]] um short"
}
puts [format "macros: north band channel %.2f um" $north_channel]
set pair_insts [level3_index $level3 3]
place_column [lrange $pair_insts 0 1] $x_my $north_bottom MY
place_column [lrange $pair_insts 2 3] $x_r0 $north_bottom R0

# SOUTH ARM
# Level-3 macros 0 to 2, one pair each, fill the arm from the east edge to
# the corner line in two tiers from the south edge. The strip left under
# the notch carries the wires from the channels' mouths to the corner and
# the dequeue results to the east edge.
# The three pairs share the arm's width, less their macros and the gaps
# between pairs, as three equal channels on the site grid.
set south_bottom [snap_y $::core_y0 up]
set arm_width [expr { $core_x1 - $notch_x }]
set arm_channel [expr { floor(($arm_width - 6 * $wide - 2 * $macro_gap - 3 * $::site_width) / 3 \
  / $::site_width) * $::site_width }]
puts [format "macros: south arm %.2f um wide, channels %.2f um" $arm_width $arm_channel]
set east $core_x1
set gap 0
for { set index 2 } { $index >= 0 } { incr index -1 } {
  set pair_insts [level3_index $level3 $index]
  set x_r0 [snap_x [expr { $east - $gap - $wide }] down]
  set gap $macro_gap
  set x_my [snap_x [expr { $x_r0 - $arm_channel - $wide }] down]
  place_column [lrange $pair_insts 0 1] $x_my $south_bottom MY
  place_column [lrange $pair_insts 2 3] $x_r0 $south_bottom R0
  set east $x_my
}

# LEVELS 1 AND 2
# Westward from the corner line along the south edge: level 1 as a facing
# pair around a wide channel, then level 2 as a facing pair back to back
# with it, and level 2's fifth macro behind. The root sits over the short
# level-1 column on the corner line, at the mouth of level 1's channel.
# Level 2's columns stay under the rank unit's band.
set x_r0 [snap_x [expr { $notch_x - $narrow }] down]
set x_my [snap_x [expr { $x_r0 - $level1_channel - $narrow }] down]
place_column [lrange $level1 4 6] $x_r0 $south_bottom R0
place_column [lrange $level1 0 3] $x_my $south_bottom MY

set x_r0 [snap_x [expr { $x_my - $macro_gap - $wide }] down]
set x_my [snap_x [expr { $x_r0 - $level2_channel - $wide }] down]
place_column [lrange $level2 2 3] $x_r0 $south_bottom R0
place_column [lrange $level2 0 1] $x_my $south_bottom MY
place_column [list [lindex $level2 4]] [snap_x [expr { $x_my - $macro_gap - $wide }] down] $south_bottom R0
