source $::env(OBJECTS_DIR)/floorplan/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill register
# Every flop that takes fill_in[i] is fixed in the rows across the middle of the die, under the x of
# fill_in[i] and fill_out[i], so that each bit runs straight from north to south. Left to global
# placement the flops spread along the whole way and crowd the pin channels.
lassign $plan_fill_band band_x0 band_y0 band_x1 band_y1
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if { $y >= round($band_y0 * $dbu) && $y < round($band_y1 * $dbu) } {
    lappend rows [list $y [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set rows [lsort -integer -index 0 $rows]
if { [llength $rows] == 0 } {
  utl::error FLW 191 "no rows in the fill register band"
}

set pin_x {}
foreach pin $plan_pins {
  lassign $pin name layer x
  if { [regexp {^fill_in\[(\d+)\]$} $name -> bit] } {
    dict set pin_x $bit [expr { round($x * $dbu) }]
  }
}

# sites already taken in the band, by taps and end caps
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row y
    if { [$box yMin] <= $y && [$box yMax] > $y } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

set flops {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^fill_in\[(\d+)\]$} [$bterm getName] -> bit] || [$bterm getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "D" } {
      lappend flops [list [dict get $pin_x $bit] $bit [$iterm getInst]]
    }
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set cursor [dict create]
set placed 0
foreach flop [lsort -integer -index 0 $flops] {
  lassign $flop x bit inst
  lassign [lindex $rows [expr { $placed % [llength $rows] }]] y row_x0 row_x1 orient
  set width [[$inst getMaster] getWidth]
  set x [expr { $row_x0 + (($x - $width / 2 - $row_x0) / $site) * $site }]
  if { [dict exists $cursor $y] && $x < [dict get $cursor $y] } {
    set x [dict get $cursor $y]
  }
  set moved 1
  while { $moved } {
    set moved 0
    set spans {}
    if { [dict exists $taken $y] } {
      set spans [dict get $taken $y]
    }
    foreach span $spans {
      lassign $span start end
      if { $x < $end && $x + $width > $start } {
        set x [expr { $row_x0 + (($end - $row_x0 + $site - 1) / $site) * $site }]
        set moved 1
      }
    }
  }
  if { $x + $width > $row_x1 } {
    utl::error FLW 192 "fill register bit $bit does not fit in its row"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set cursor $y [expr { $x + $width }]
  incr placed
}
if { $placed != [dict size $pin_x] } {
  utl::error FLW 193 "$placed fill register flops placed for [dict size $pin_x] fill_in bits"
}
puts "Fill register: $placed flops fixed in [llength $rows] rows from y $band_y0 um"
