# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
  read_lef $platform/$macro.lef
}
read_lef $::env(REGFILE_VIEW)
read_def $::env(DEF_FILE)

# ECO CELLS
# The picture has no selection outside the GUI, so the ECO's cells are shown
# alone over the macros. Every other standard cell is taken out of this
# session's copy, the wires are hidden, and each kept cell is marked by a
# blockage box 1.5 um wider all round, which is drawn large enough to see.
set margin [expr { int(1.5 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set keep 0
  foreach pattern $::env(PICTURE_ONLY) {
    if { [string match $pattern [$inst getName]] } {
      set keep 1
    }
  }
  if { $keep } {
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
  } else {
    odb::dbInst_destroy $inst
  }
}

set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(IMAGE_FILE)
