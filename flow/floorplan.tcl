# CELL SELECTION
# The stock floorplan step repairs timing before any later step applies the
# don't-use list, and then sized cells to barred fractional drives. The list
# is applied here, ahead of that repair.
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE
# The die is a 1.5:1 rectangle less a north-east notch of 0.4 W by 0.45 H.
# Its height is a whole number of rows; the width and notch snap to the site
# grid and the core sits one margin inside every edge, the notch's included.
# 534 rows give a core of 24,802 um2, sized from the routed cell area of the
# 540-row layout so that the routed design comes to 62%.
set row_height 0.27
set site_width 0.054
set margin 1.08
set die_rows 534

proc snap { value step } {
  return [format %.3f [expr { round($value / $step) * $step }]]
}

set die_height [snap [expr { $die_rows * $row_height }] $row_height]
set die_width [snap [expr { 1.5 * $die_height }] $site_width]
set notch_width [snap [expr { 0.4 * $die_width }] $site_width]
set notch_height [snap [expr { 0.45 * $die_height }] $row_height]
set corner_x [expr { $die_width - $notch_width }]
set corner_y [expr { $die_height - $notch_height }]

# DIE AND CORE POLYGONS
# Counter-clockwise from the south-west corner. Rows follow the core polygon,
# so the notch gets none.
set ::env(DIE_AREA) [list \
  0 0 \
  $die_width 0 \
  $die_width $corner_y \
  $corner_x $corner_y \
  $corner_x $die_height \
  0 $die_height]

set ::env(CORE_AREA) [list \
  $margin $margin \
  [expr { $die_width - $margin }] $margin \
  [expr { $die_width - $margin }] [expr { $corner_y - $margin }] \
  [expr { $corner_x - $margin }] [expr { $corner_y - $margin }] \
  [expr { $corner_x - $margin }] [expr { $die_height - $margin }] \
  $margin [expr { $die_height - $margin }]]

set core_area [expr { ($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - $notch_width * $notch_height }]
puts [format "L-shaped die %.3f x %.3f um, notch %.3f x %.3f um, core %.0f um2" \
  $die_width $die_height $notch_width $notch_height $core_area]
