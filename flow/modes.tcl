# MODES
# The functional and shift constraints as sign-off reads them, each at both
# corners, so that repairs also see the shift paths. The first mode named
# takes the place of the one that the flow loaded and drops its constraints,
# so the functional ones are read again.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]

read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
