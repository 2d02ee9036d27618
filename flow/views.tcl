set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)

# DESIGN
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The constraints come without set_driving_cell, which the
# timing model would count into every arc of the clock port.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $results/${design}_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if { $corner eq [lindex $::env(CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
