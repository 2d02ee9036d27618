set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# LIBRARIES
# The slow corner (SS, 0.63 V, 100 C) in all three thresholds. The first file sets the units (ps, fF), and the
# register files, which come in ns and pF, go last.
foreach threshold {LVT RVT SLVT} {
  foreach family {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${threshold}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# CELL SELECTION
set dont_use {}
set handle [open $::env(SYNTH_DONT_USE)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend dont_use [string trim $line]
  }
}
close $handle

# Registers map to DFFHQN cells, whose scan twins the scan step swaps in. DFFHQx4 and DFFLQx4 have no twin,
# and scan flops and clock gates come only from the scan step and the RTL.
lappend dont_use DFFHQx4_* DFFLQx4_* SDF* ICG*

# Thresholds left out of mapping; instantiated cells of them stay.
set suffixes {LVT _L RVT _R SLVT _SL}
foreach threshold {LVT RVT SLVT} {
  if {$threshold ni $::env(SYNTH_THRESHOLDS)} {
    lappend dont_use *_ASAP7_75t[dict get $suffixes $threshold]
  }
}
set_dont_use $dont_use

# SLVT counts as this much larger than its LVT twin, which holds the SLVT share down.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers keep their names and polarity, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
foreach clock [all_clocks] {
  set name [get_property $clock name]
  report_checks -to $clock -path_count 3 > $out/paths_$name.txt
}
report_wns -max >> $out/results.txt
report_tns -max >> $out/results.txt
write_netlist $out/$top.v
