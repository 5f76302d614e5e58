source $::env(OBJECTS_DIR)/floorplan/plan.tcl
set block [ord::get_db_block]
set kinds {fakeram_256x64 uncond fakeregfile_128x64 cond fakeram7_64x28 return}

# macros by master, slot by the index in the instance name
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $kinds $master] } {
    continue
  }
  set kind [dict get $kinds $master]
  if { ![regexp {\[(\d+)\\?\]} [$inst getName] -> index] } {
    utl::error FLW 141 "macro [$inst getName] has no index in its name"
  }
  set slot [lsearch -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $plan_macros $index] $kind]
  if { $slot == "" || [lsearch $placed "$kind $index"] >= 0 } {
    utl::error FLW 142 "no free slot for $kind $index ([$inst getName])"
  }
  lassign $slot - - - x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed "$kind $index"
}
if { [llength $placed] != [llength $plan_macros] } {
  utl::error FLW 143 "[llength $placed] macros found for [llength $plan_macros] slots"
}
puts "Macro placement: [llength $placed] macros in their slots"

# pin channels
# Each channel takes the P1 registers and tag compare of its two macros. Global placement fills it only
# partly, so that the hold buffers on the macro inputs find room after the clock tree.
foreach channel $plan_channels {
  create_blockage -region $channel -max_density [expr { 100.0 * $plan_channel_density }]
}
