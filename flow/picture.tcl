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

# IMAGE
# Cells, macros and pins; the supply layers would hide the placement.
read_def $::env(DEF_FILE)
set hidden {}
foreach layer {M1 M2 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(IMAGE_FILE)
