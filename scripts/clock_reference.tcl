set mode $::env(REFERENCE_MODE)
set results $::env(RESULTS_DIR)

# DESIGN
# Every corner of the flow in one session, as sign-off loads them, so the
# register chosen is the one nearest the mean arrival at all of them.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/6_final.odb
set spef $results/6_final.spef
if { ![file exists $spef] } {
  utl::warn FLW 971 "clock_reference: no extraction, the arrivals rest on estimated wires"
  set spef $results/$::env(DESIGN_NAME).spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc [expr { $mode eq "func" ? $::env(CLOCKED_SDC_FILE) : $::env(SHIFT_SDC_FILE) }]

# REFERENCE PINS
set channel [open $::env(REFERENCE_FILE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    error "clock_reference: $name has no register near its mean arrival"
  }
  set pin [get_full_name [lindex $words [expr { $at + 1 }]]]
  puts $channel "$name $pin"
  puts "clock_reference: $mode $name $pin"
}
close $channel
