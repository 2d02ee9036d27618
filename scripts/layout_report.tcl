set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# CORE
# The database holds the core as a rectangle. The rows follow the L, whose
# notch is the die's notch grown by the core margin.
set core [$block getCoreArea]
set margin [expr { [$core xMin] - [[$block getDieArea] xMin] }]
set core_area [expr { [$core dx] * double([$core dy]) }]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set notch_dx [expr { [$core xMax] - ($x - $margin) }]
    set notch_dy [expr { [$core yMax] - ($y - $margin) }]
    set core_area [expr { $core_area - double($notch_dx) * $notch_dy }]
  }
}

# CELLS
# Fill is left out. Taps add to the area but not to the cell count.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  switch [$master getType] {
    CORE_SPACER { continue }
    CORE_WELLTAP { incr taps }
    default {
      incr cells
      if { [string match *_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  set cell_area [expr { $cell_area + $area }]
}
figure core_area_um2 [format %.0f [expr { $core_area / $dbu / $dbu }]]
figure utilization_pct [format %.1f [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
figure cells $cells
figure taps $taps
figure macros $macros
figure slvt_pct [format %.1f [expr { 100.0 * $slvt / $cells }]]

# SCAN ENABLE TREE
# From the port through buffers and inverters to the SE pins, level by level.
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set enables 0
set widest 0
set levels 0
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } elseif { [[$iterm getMTerm] getName] eq "SE" } {
        incr enables
      }
    }
    set widest [expr { max($widest, $loads) }]
  }
  set nets $next
  incr levels
}
figure scan_en_buffers $buffers
figure scan_en_levels $levels
figure scan_en_enables $enables
figure scan_en_max_fanout $widest

# ROUTER MARKERS
if { $::env(REPORT_PARASITICS) ne "placement" } {
  set report $::env(REPORTS_DIR)/${stage}_drc.rpt
  drt::check_drc -output_file $report
  set channel [open $report]
  figure drc_markers [regexp -all {violation type} [read $channel]]
  close $channel
}
