set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)

# LIBRARIES
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The register files have a typical view only, which every
# corner reads.
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { error "views: no libraries for corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# DESIGN
# The constraints come without set_driving_cell, which the timing model would
# count into every arc of the clock port. The kit has one set of extraction
# rules, so one extraction serves every corner.
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set spef $results/6_final.spef
if { ![file exists $spef] } {
  utl::warn FLW 970 "views: no extraction, the $corner view rests on estimated wires"
  set spef $results/$design.spef
}
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if { $corner eq [lindex $::env(CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
