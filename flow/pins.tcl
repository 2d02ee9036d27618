# DIE GEOMETRY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr { double([$die xMax]) / $dbu }]
set ::die_height [expr { double([$die yMax]) / $dbu }]

# The notch's inner corner is the one polygon vertex off the bounding box.
set ::corner_x ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set x [expr { double($x) / $dbu }]
  set y [expr { double($y) / $dbu }]
  if { $x > 0 && $x < $::die_width && $y > 0 && $y < $::die_height } {
    set ::corner_x $x
    set ::corner_y $y
  }
}
if { $::corner_x eq "" } {
  utl::error FLW 910 "pins: the die has no notch"
}

# PIN ROWS
# Pins are 0.192 um long, lie wholly inside the die, and sit on the M4 and M5
# tracks (offset 0.012, pitch 0.048).
proc on_track { value } {
  set offset 0.012
  set pitch 0.048
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

proc bus { base } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string first "$base\[" $name] == 0 } {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc place_row { edge start pitch names } {
  global corner_x corner_y die_width die_height
  set pin_length 0.192
  set half [expr { $pin_length / 2 }]
  set position $start
  foreach name $names {
    switch $edge {
      west {
        set location [list $half [on_track $position]]
        set layer M4
      }
      east {
        set location [list [expr { $die_width - $half }] [on_track $position]]
        set layer M4
      }
      notch_west {
        set location [list [expr { $corner_x - $half }] [on_track $position]]
        set layer M4
      }
      south {
        set location [list [on_track $position] $half]
        set layer M5
      }
      north {
        set location [list [on_track $position] [expr { $die_height - $half }]]
        set layer M5
      }
      notch_south {
        set location [list [on_track $position] [expr { $corner_y - $half }]]
        set layer M5
      }
    }
    if { $layer eq "M4" } {
      set size [list $pin_length 0.024]
    } else {
      set size [list 0.024 $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr { $position + $pitch }]
  }
}

# ENQUEUE
# West edge, level with the rank unit and below the flow table.
place_row west [expr { $::corner_y - 38.0 }] 0.96 [concat \
  enq_valid enq_ready [bus enq_flow] [bus enq_len]]

# DEQUEUE AND CORE CLOCK
# On the notch's inner edges, within 40 um of the inner corner, facing the
# port's dequeue controller: requests on the west-facing edge, the core
# clock, its reset and the results on the south-facing one. The router's own
# count marks each of these pins against the notch, where no metal lies.
# With PNR_NOTCH_PINS at 0 they stand on the outer edges beside the notch
# instead: requests, clock and reset on the north edge just west of it,
# results on the east edge just south of it.
set requests {core_clk core_rst_n deq_req_valid deq_req_ready}
set results [concat deq_rsp_valid [bus deq_rsp_flow] [bus deq_rsp_rank]]
if { [info exists ::env(PNR_NOTCH_PINS)] && $::env(PNR_NOTCH_PINS) } {
  place_row notch_west [expr { $::corner_y + 6.0 }] 0.96 {deq_req_valid deq_req_ready}
  place_row notch_south [expr { $::corner_x + 2.88 }] 0.96 \
    [concat core_clk core_rst_n $results]
} else {
  place_row north [expr { $::corner_x - 2.88 }] -0.96 $requests
  place_row east [expr { $::corner_y - 1.92 }] -0.192 $results
}

# TEST
# South edge, west end.
set scan_pairs {}
foreach scan_in [bus scan_in] scan_out [bus scan_out] {
  lappend scan_pairs $scan_in $scan_out
}
place_row south 2.88 0.48 [concat scan_en test_mode $scan_pairs]

# AHB-LITE AND FABRIC CLOCK
# South edge, west part, beside the register block.
place_row south 24.0 0.48 [concat \
  ahb_hsel [bus ahb_htrans] ahb_hwrite [bus ahb_hsize] ahb_hready \
  [bus ahb_haddr] [bus ahb_hwdata] fabric_clk fabric_rst_n \
  ahb_hreadyout ahb_hresp [bus ahb_hrdata]]

# Every port needs a place above; a new one must not be left to chance.
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 911 "pins: port [$bterm getName] has no edge"
  }
}
