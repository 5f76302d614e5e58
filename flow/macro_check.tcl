set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set y_grid [expr { round(0.048 * [$block getDbUnitsPerMicron]) }]

# legal macros
# Every macro must be fixed, inside the core, on the site and track grid, in R0 or MY, and overlap no
# other macro.
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [lsearch {R0 MY} [$inst getOrient]] < 0 } {
    lappend faults "$name is in [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % $y_grid != 0 } {
    lappend faults "$name is off the site or track grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if { [string compare $name_a $name_b] < 0 \
           && [expr { min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0) }] } {
      lappend faults "$name_a overlaps $name_b"
    }
  }
}
foreach fault $faults {
  puts "Macro check: $fault"
}
if { [llength $faults] > 0 } {
  utl::error FLW 151 "[llength $faults] illegal macros"
}
puts "Macro check: [llength $macros] macros legal"
