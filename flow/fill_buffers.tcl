source $::env(OBJECTS_DIR)/floorplan/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $plan_fill_band band_x0 band_y0 band_x1 band_y1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# fill bus port buffers
# Most fill pins lie over a macro row, where a port buffer has no site; global placement then piles these
# buffers into the pin channels. They are moved beside the fill register instead, fill_in buffers just
# north of its rows and fill_out buffers just south, at the x of their pins. Detailed placement legalizes
# them.
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^fill_(in|out)\[\d+\]$} $name -> direction] } {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match BUF* $master] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer == "" } {
    utl::error FLW 195 "no port buffer on $name"
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $direction == "in" } {
    set y [expr { round($band_y1 * $dbu) + $row_height }]
  } else {
    set y [expr { round($band_y0 * $dbu) - 2 * $row_height }]
  }
  $buffer setLocation $x $y
  incr moved
}
puts "Fill bus: $moved port buffers moved beside the fill register"
