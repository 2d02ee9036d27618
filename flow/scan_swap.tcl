# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt. The two have
# different pin counts, which swapMaster refuses, so each flop is rebuilt
# under its own name with D, CLK and QN on the same nets. SE and SI stay
# open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt] } {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if { $scan_master eq "NULL" } {
      utl::error FLW 930 "scan_swap: no SDFHx${drive} in Vt $vt"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master] } {
    lappend kept [$inst getName] $master
  }
}

# Flops with an asynchronous reset have no scan twin and stay as they are:
# the reset synchronizers' by design, any other one is named. A register of
# any other kind left here is an error.
foreach {name master} $kept {
  set plain [string map {\\ ""} $name]
  if { ![string match DFFASRHQN* $master] } {
    utl::error FLW 931 "scan_swap: register $name ($master) has no scan twin"
  }
  if { ![regexp {^u_(core|fabric)_reset[./]} $plain] } {
    utl::warn FLW 932 "scan_swap: $plain has an asynchronous reset and stays out of the scan chains"
  }
}
puts "scan_swap: $swapped flops swapped, [expr { [llength $kept] / 2 }] flops with asynchronous reset kept"
